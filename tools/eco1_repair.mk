# ---------------------------------------------------------------
# eco1_repair.mk  Router options of the tile ECO's timing repair
# ---------------------------------------------------------------

# By default laypnr's hold repair also pads the ends that meet the hold
# margin narrowly. On the routed tile a round at 6 ps put 1,910 of its
# 2,101 hold buffers on pcs_rx_data and xbe*_flit paths that already met
# it, so the ECO pads only the ends that miss. The partition's ECO sets
# the same option in tools.mk.
ECO1_HOLD_REPAIR_OPTIONS  ?= -hold_missed_only

# Setup repair on the routed tile moves no placed cell.
ECO1_SETUP_REPAIR_OPTIONS ?= -skip_cell_moves
