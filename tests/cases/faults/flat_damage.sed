# every wire of one slice copy ten times as resistive and ten times as capacitive
s/^\*C_UNIT 1 PF$/*C_UNIT 10 PF/
s/^\*R_UNIT 1 OHM$/*R_UNIT 10 OHM/
