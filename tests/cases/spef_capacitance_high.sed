# Slow corner parasitics with 1.2 times the nominal capacitance instead of 1.12
s/^\*C_UNIT 1\.12 PF$/*C_UNIT 1.2 PF/
