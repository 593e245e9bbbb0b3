# Deliberate test damage of the power results: the top's own cells draw 40 mW
# in the rules run, and the axi run has lost its figures.
/^power rules rop_cluster rop_power_cluster_tb\/bench\/dut corner typical /s/ std_mw [0-9.]* / std_mw 40.0000 /
/^power axi /d
