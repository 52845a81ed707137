// Weight decompressor
//
// Three stages turn the I and Q fields of one antenna into 12-bit weights.
// Block floating point sign-extends the m-bit mantissa, shifts it left by the
// exponent into 16 bits with saturation, and rounds bits 15 to 4 half up with
// a second saturation. Modulation compression forms 2c + 1 and shifts it by
// 15 - m, so that the same rounding stage returns (2c + 1) * 2^(11 - m).
module bfw_decomp (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        field_valid,
    input  wire [15:0] field_i,
    input  wire [15:0] field_q,
    input  wire [3:0]  field_exponent,
    input  wire        field_method,
    input  wire [4:0]  field_width,
    input  wire [5:0]  field_antenna,
    input  wire [5:0]  field_group,
    input  wire [2:0]  field_layer,

    output reg         weight_valid,
    output reg  [23:0] weight_value,
    output reg  [5:0]  weight_antenna,
    output reg  [5:0]  weight_group,
    output reg  [2:0]  weight_layer,
    output wire        saturated,
    output wire        busy
);

    // sign extension from the field width
    function [15:0] extend;
        input [15:0] raw;
        input [4:0]  width;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                extend[bit_index] = (bit_index < width) ? raw[bit_index] : raw[width[3:0] - 4'd1];
        end
    endfunction

    // shift left into 16 bits, saturating, and keep the overflow flag and
    // the bits that rounding reads
    function [13:0] scale;
        input [16:0] value;
        input [3:0]  amount;
        reg   [31:3] wide;
        reg   [2:0]  unused_low;
        reg          fits;
        begin
            {wide, unused_low} = {{15{value[16]}}, value} << amount;
            fits = (wide[31:15] == 17'd0) | (wide[31:15] == 17'h1FFFF);
            scale[13] = ~fits;
            scale[12:0] = fits ? wide[15:3] : {wide[31], {12{~wide[31]}}};
        end
    endfunction

    // bits 15 to 4, rounded half up and saturated
    function [11:0] round_weight;
        input [15:3] value;
        reg   [12:0] sum;
        begin
            sum = {value[15], value[15:4]} + {12'd0, value[3]};
            round_weight = (sum[12] != sum[11]) ? 12'h7FF : sum[11:0];
        end
    endfunction

    // stage 1: align the field
    wire [15:0] i_extended = extend(field_i, field_width);
    wire [15:0] q_extended = extend(field_q, field_width);

    reg        align_valid;
    reg [16:0] align_i;
    reg [16:0] align_q;
    reg [3:0]  align_amount;
    reg [5:0]  align_antenna;
    reg [5:0]  align_group;
    reg [2:0]  align_layer;

    always @(posedge clk) begin
        if (field_method) begin
            align_i <= {i_extended, 1'b1};
            align_q <= {q_extended, 1'b1};
            align_amount <= 4'd15 - field_width[3:0];
        end else begin
            align_i <= {i_extended[15], i_extended};
            align_q <= {q_extended[15], q_extended};
            align_amount <= field_exponent;
        end
        align_antenna <= field_antenna;
        align_group <= field_group;
        align_layer <= field_layer;
    end

    // stage 2: shift and saturate to 16 bits
    wire [13:0] i_scaled = scale(align_i, align_amount);
    wire [13:0] q_scaled = scale(align_q, align_amount);

    reg        scale_valid;
    reg [15:3] scale_i;
    reg [15:3] scale_q;
    reg [5:0]  scale_antenna;
    reg [5:0]  scale_group;
    reg [2:0]  scale_layer;

    always @(posedge clk) begin
        scale_i <= i_scaled[12:0];
        scale_q <= q_scaled[12:0];
        scale_antenna <= align_antenna;
        scale_group <= align_group;
        scale_layer <= align_layer;
    end

    assign saturated = align_valid & (i_scaled[13] | q_scaled[13]);

    // stage 3: round to 12 bits
    always @(posedge clk) begin
        weight_value <= {round_weight(scale_q), round_weight(scale_i)};
        weight_antenna <= scale_antenna;
        weight_group <= scale_group;
        weight_layer <= scale_layer;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            align_valid <= 1'b0;
            scale_valid <= 1'b0;
            weight_valid <= 1'b0;
        end else begin
            align_valid <= field_valid;
            scale_valid <= align_valid;
            weight_valid <= scale_valid;
        end
    end

    assign busy = align_valid | scale_valid | weight_valid;

endmodule
