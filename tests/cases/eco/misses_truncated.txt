# cut short
setup 1.102
