// Complex multiply lane: 16-bit sample by 12-bit weight in three stages
module mac_lane #(
    parameter integer LANES = 8
) (
    input  wire                 clk,
    input  wire [512/LANES-1:0] samples,
    input  wire [768/LANES-1:0] words,
    input  wire [16/LANES-1:0]  select,
    input  wire                 half,
    output wire [57:0]          product
);

    localparam integer ANTENNAS = 16 / LANES;

    integer antenna;

    reg        [31:0] sample_next;
    reg        [47:0] word_next;
    reg signed [15:0] sample_i;
    reg signed [15:0] sample_q;
    reg signed [11:0] weight_i;
    reg signed [11:0] weight_q;
    reg signed [27:0] product_ii;
    reg signed [27:0] product_qq;
    reg signed [27:0] product_iq;
    reg signed [27:0] product_qi;
    reg signed [28:0] sum_i;
    reg signed [28:0] sum_q;

    // Antenna select, one-hot
    always @* begin
        sample_next = 32'd0;
        word_next   = 48'd0;
        for (antenna = 0; antenna < ANTENNAS; antenna = antenna + 1) begin
            sample_next = sample_next | (samples[32*antenna +: 32] & {32{select[antenna]}});
            word_next   = word_next | (words[48*antenna +: 48] & {48{select[antenna]}});
        end
    end

    // Operand registers
    always @(posedge clk) begin
        sample_i <= sample_next[15:0];
        sample_q <= sample_next[31:16];
        weight_i <= half ? word_next[35:24] : word_next[11:0];
        weight_q <= half ? word_next[47:36] : word_next[23:12];
    end

    // Partial products
    always @(posedge clk) begin
        product_ii <= sample_i * weight_i;
        product_qq <= sample_q * weight_q;
        product_iq <= sample_i * weight_q;
        product_qi <= sample_q * weight_i;
    end

    // Complex sum
    always @(posedge clk) begin
        sum_i <= product_ii - product_qq;
        sum_q <= product_iq + product_qi;
    end

    assign product = {sum_q, sum_i};

endmodule
