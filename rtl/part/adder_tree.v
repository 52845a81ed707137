// Sum of the lane products over the cycles of one layer, halved
module adder_tree #(
    parameter integer LANES = 8
) (
    input  wire               clk,
    input  wire [58*LANES-1:0] products,
    input  wire               clear,
    output wire [63:0]        own_sum
);

    localparam integer GROUPS = LANES / 4;

    genvar group;
    integer index;

    wire [31*GROUPS-1:0] group_i;
    wire [31*GROUPS-1:0] group_q;
    reg  [32:0]          total_i;
    reg  [32:0]          total_q;
    reg  [32:0]          accumulator_i;
    reg  [32:0]          accumulator_q;

    // Sums of four lanes
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [57:0] lane0 = products[232*group +: 58];
            wire [57:0] lane1 = products[232*group + 58 +: 58];
            wire [57:0] lane2 = products[232*group + 116 +: 58];
            wire [57:0] lane3 = products[232*group + 174 +: 58];
            reg  [30:0] sum_i;
            reg  [30:0] sum_q;

            always @(posedge clk) begin
                sum_i <= {{2{lane0[28]}}, lane0[28:0]} + {{2{lane1[28]}}, lane1[28:0]} + {{2{lane2[28]}}, lane2[28:0]} + {{2{lane3[28]}}, lane3[28:0]};
                sum_q <= {{2{lane0[57]}}, lane0[57:29]} + {{2{lane1[57]}}, lane1[57:29]} + {{2{lane2[57]}}, lane2[57:29]} + {{2{lane3[57]}}, lane3[57:29]};
            end

            assign group_i[31*group +: 31] = sum_i;
            assign group_q[31*group +: 31] = sum_q;
        end
    endgenerate

    // Accumulate over the cycles of one layer
    always @* begin
        total_i = clear ? 33'd0 : accumulator_i;
        total_q = clear ? 33'd0 : accumulator_q;
        for (index = 0; index < GROUPS; index = index + 1) begin
            total_i = total_i + {{2{group_i[31*index+30]}}, group_i[31*index +: 31]};
            total_q = total_q + {{2{group_q[31*index+30]}}, group_q[31*index +: 31]};
        end
    end

    always @(posedge clk) begin
        accumulator_i <= total_i;
        accumulator_q <= total_q;
    end

    // Drop one bit, rounding toward minus infinity
    assign own_sum = {accumulator_q[32:1], accumulator_i[32:1]};

endmodule
