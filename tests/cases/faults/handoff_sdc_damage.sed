# every late input delay of the configuration port a thousand ps later
/ -max .*get_ports {cfg_/s/^set_input_delay \([0-9]\)/set_input_delay 1\1/
