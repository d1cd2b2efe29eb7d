# CONTROL
# Every clock is a third over its whole-design value, as margin for the longer routes it gets there.
FREQUENCY PORT "ctrl_clock" 33.3 MHZ;

# CORE
FREQUENCY PORT "core_clock" 67 MHZ;
