# RECEIVE
# Every clock is a third over its whole-design value, as margin for the longer routes it gets there.
FREQUENCY PORT "rgmii_rxc" 167 MHZ;

# TRANSMIT
FREQUENCY PORT "tx_clock" 167 MHZ;
FREQUENCY PORT "tx90_clock" 167 MHZ;

# CORE
FREQUENCY PORT "core_clock" 67 MHZ;
