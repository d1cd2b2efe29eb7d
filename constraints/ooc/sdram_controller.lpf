# SDRAM
# A third over the 100 MHz SDRAM clock. The controller has no core-side clock.
FREQUENCY PORT "clock" 133 MHZ;
