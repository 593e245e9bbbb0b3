# Deliberate test damage of the top's ground voltages: only the slices are left.
1!{/^u_slice[0-9]*,/!d}
