# setup short
setup -0.012
hold 0.081
hold_ends 0
unannotated_drivers 79
