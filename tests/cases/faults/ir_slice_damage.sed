# Deliberate test damage of the slice's power-rail voltages: the first memory's
# clock buffer sits 14 mV (2%) low.
/^clkbuf_memory_0,/s/,[0-9.e+-]*$/,0.686000/
