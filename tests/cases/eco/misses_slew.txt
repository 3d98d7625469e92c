# a slew miss left
setup 1.102
hold 0.081
hold_ends 0
unannotated_drivers 79
slew _1132_ slow 0.95 0.80 tree _1174_ sg13g2_buf_1 {resize sg13g2_buf_2 0.479773}
