# Deliberate test damage of the slice's IR report: the power rail drops 2%.
s/^VDD worst drop .*$/VDD worst drop 14.00 mV, 2.000% of 0.70 V/
