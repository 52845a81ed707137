// Weight write buses to the partitions' north ports
module wr_dist (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        weight_valid,
    input  wire [5:0]  weight_antenna,
    input  wire [2:0]  weight_layer,
    input  wire [5:0]  weight_group,
    input  wire [23:0] weight_value,
    output wire        busy,

    output reg  [3:0]  wr_valid,
    input  wire [3:0]  wr_ready,
    output reg  [3:0]  wr_antenna,
    output reg  [2:0]  wr_layer,
    output reg  [5:0]  wr_group,
    output reg  [23:0] wr_weight
);

    // The parser sends a weight only when this unit is empty, so a new
    // weight never meets one that is still waiting for wr_ready.
    always @(posedge clk) begin
        if (!reset_n)
            wr_valid <= 4'd0;
        else if (weight_valid)
            wr_valid <= 4'd1 << weight_antenna[5:4];
        else
            wr_valid <= wr_valid & ~wr_ready;
    end

    always @(posedge clk) begin
        if (weight_valid) begin
            wr_antenna <= weight_antenna[3:0];
            wr_layer <= weight_layer;
            wr_group <= weight_group;
            wr_weight <= weight_value;
        end
    end

    assign busy = wr_valid != 4'd0;

endmodule
