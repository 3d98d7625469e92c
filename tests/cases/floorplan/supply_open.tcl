# the SRAMs' array supply left off the global connections
set macro_power_pins {VDD!}
