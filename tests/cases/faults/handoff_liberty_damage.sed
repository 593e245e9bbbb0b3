# the first timing group of a Liberty view opened with the wrong bracket
0,/timing() {/s/timing() {/timing() (/
