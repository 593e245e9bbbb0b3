# Report lines of poppy, by kind, for the own checks that read its logs.
# The first pattern that matches a line names its kind.
set sim_message_kinds {
  module_twice   {: warning: .* is declared twice}
  time_unit      {: warning: .* has no time unit}
  timing_check   {: warning: timing check }
  memory_file    {: warning: \$readmem}
  warning        {: warning: }
  missing_module {: error: no module}
  missing_port   {: error: .* has no port}
  error          {: error: }
  bench_warning  {^WARNING: }
  bench_error    {^(ERROR|FATAL): }
}

# the line that follows a bench report, with its time and scope
set sim_message_continuation {^\s+Time: \d+\s+Scope: }
