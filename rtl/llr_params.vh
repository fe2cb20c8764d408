// ---------------------------------------------------------------
// llr_params.vh  Sizing parameter of the port partition
// ---------------------------------------------------------------

// Chien and Forney positions per cycle, 11 to 16
localparam CHIEN_POSITIONS = 16;
