// Partial-sum add of the middle stage, I and Q wrapping in 32 bits
module psum_add (
    input  wire [63:0] partial,
    input  wire [63:0] own,
    output wire [63:0] sum
);

    assign sum[31:0]  = partial[31:0] + own[31:0];
    assign sum[63:32] = partial[63:32] + own[63:32];

endmodule
