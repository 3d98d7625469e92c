# hold short
setup 1.102
hold -0.004
hold_ends 3
unannotated_drivers 79
