# Deliberate test damage of the run record: the slice draws 150 mW at its workload.
s/^rop_slice,power_mw,.*$/rop_slice,power_mw,150/
