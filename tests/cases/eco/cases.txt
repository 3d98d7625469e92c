# case         start DEF  ECO DEF             options              what the check must print
sram_moved     base.def   sram_moved.def      --max-moved-pct=50   SRAM u_store/u_sram moved from (20000 20000) N to (20000 40000) N
sram_flipped   base.def   sram_flipped.def    --max-moved-pct=50   SRAM u_store/u_sram changed orientation from N to FS
flop_moved     base.def   flop_moved.def      --max-moved-pct=50   flip-flop u_core/first_reg moved
flop_resized   base.def   flop_resized.def    -                    resizing a flip-flop changes a frozen cell too
flop_removed   base.def   flop_removed.def    -                    flip-flop u_core/second_reg (sg13g2_sdfrbpq_1) removed
flop_added     base.def   flop_added.def      -                    flip-flop u_core/third_reg (sg13g2_sdfrbpq_1) added, and no fix may add a register
clock_moved    base.def   clock_moved.def     --max-moved-pct=50   clock-tree cell clkbuf_0_core_clk moved
pin_moved      base.def   pin_moved.def       -                    pin din changed placement from PLACED ( 846560 199640 ) N
die_changed    base.def   die_changed.def     -                    die area changed
too_many_added base.def   too_many_added.def  --max-changed=2      added + resized is 3, over the budget of 2
too_many_moved base.def   too_many_moved.def  -                    moved cells are 12.50% of the base's placed cells, over the limit of 3%
no_units       base.def   no_units.def        -                    has no UNITS statement
bad_component  base.def   bad_component.def   -                    unparsed component statement
good_eco       base.def   good_eco.def        --max-moved-pct=15   CHECK-PASS: eco frozen
