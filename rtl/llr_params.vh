// ---------------------------------------------------------------
// llr_params.vh  Sizing parameter of the port partition
// ---------------------------------------------------------------

// Chien and Forney positions per cycle
localparam CHIEN_POSITIONS = 16;
