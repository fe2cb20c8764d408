# ---------------------------------------------------------------
# eco1_repair.mk  Router options of the ECO's timing repair
# ---------------------------------------------------------------

# By default laypnr's hold repair also pads the ends that meet the hold
# margin narrowly and aims past the margin. On the tile that padding
# took 1,900 of the 2,100 hold buffers of a round at 6 ps (pcs_rx_data
# and xbe*_flit paths that already met it), so the ECO repairs only the
# ends below the margin, and to the margin.
ECO1_HOLD_OPTIONS  := -hold_missed_only -hold_beyond 0

# Setup repair on the routed tile moves no placed cell.
ECO1_SETUP_OPTIONS := -skip_cell_moves
