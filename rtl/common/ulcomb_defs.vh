// Multiply lanes per partition (4 or 8)
localparam integer LANES = 8;
