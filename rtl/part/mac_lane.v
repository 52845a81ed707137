// Complex multiply lane: 16-bit samples by 12-bit weights in three stages.
// The operand stage recodes each weight into six radix-4 Booth digits, so
// the product stage only selects and adds rows. That stage forms every real
// product as two 22-bit halves of three digits each, and the third stage
// joins the halves and forms the complex sum.
module mac_lane #(
    parameter integer LANES = 8
) (
    input  wire                 clk,
    input  wire [512/LANES-1:0] samples,
    input  wire [768/LANES-1:0] words,
    input  wire [16/LANES-1:0]  select_next,
    input  wire                 half_next,
    output wire [57:0]          product
);

    localparam integer ANTENNAS = 16 / LANES;

    integer antenna;

    reg [16/LANES-1:0] select;
    reg                half;
    reg [31:0]         sample_next;
    reg [47:0]         word_next;
    reg [15:0]         sample_i;
    reg [15:0]         sample_q;
    reg [17:0]         digits_i;
    reg [17:0]         digits_q;
    reg [21:0]         high_ii;
    reg [21:0]         high_qq;
    reg [21:0]         high_iq;
    reg [21:0]         high_qi;
    reg [21:0]         low_ii;
    reg [21:0]         low_qq;
    reg [21:0]         low_iq;
    reg [21:0]         low_qi;
    reg [28:0]         sum_i;
    reg [28:0]         sum_q;

    // Radix-4 Booth digits of a weight, lowest first, each {negative, two, one}
    function [17:0] recode;
        input [11:0] weight;
        reg   [12:0] padded;
        reg   [2:0]  bits;
        integer      digit;
        begin
            padded = {weight, 1'b0};
            for (digit = 0; digit < 6; digit = digit + 1) begin
                bits = padded[2*digit +: 3];
                recode[3*digit+2] = bits[2] && !(bits[1] && bits[0]);
                recode[3*digit+1] = (bits == 3'b011) || (bits == 3'b100);
                recode[3*digit]   = bits[1] ^ bits[0];
            end
        end
    endfunction

    // Row of one digit, sign-extended to 22 bits. A negative row is only
    // inverted here, and its +1 is added with the rows.
    function [21:0] row;
        input [15:0] sample;
        input [2:0]  digit;
        reg   [21:0] wide;
        begin
            wide = {{6{sample[15]}}, sample};
            row  = (({22{digit[0]}} & wide) | ({22{digit[1]}} & (wide << 1))) ^ {22{digit[2]}};
        end
    endfunction

    // Product of a sample and three digits
    function [21:0] partial;
        input [15:0] sample;
        input [8:0]  digits;
        begin
            partial = row(sample, digits[2:0]) + (row(sample, digits[5:3]) << 2) + (row(sample, digits[8:6]) << 4) + {17'd0, digits[8], 1'b0, digits[5], 1'b0, digits[2]};
        end
    endfunction

    function [28:0] widen;
        input [21:0] value;
        widen = {{7{value[21]}}, value};
    endfunction

    // Antenna select, one-hot
    always @(posedge clk) begin
        select <= select_next;
        half   <= half_next;
    end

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
        digits_i <= recode(half ? word_next[35:24] : word_next[11:0]);
        digits_q <= recode(half ? word_next[47:36] : word_next[23:12]);
    end

    // Partial products against the upper and lower three digits
    always @(posedge clk) begin
        high_ii <= partial(sample_i, digits_i[17:9]);
        high_qq <= partial(sample_q, digits_q[17:9]);
        high_iq <= partial(sample_i, digits_q[17:9]);
        high_qi <= partial(sample_q, digits_i[17:9]);
        low_ii  <= partial(sample_i, digits_i[8:0]);
        low_qq  <= partial(sample_q, digits_q[8:0]);
        low_iq  <= partial(sample_i, digits_q[8:0]);
        low_qi  <= partial(sample_q, digits_i[8:0]);
    end

    // Complex sum
    always @(posedge clk) begin
        sum_i <= (widen(high_ii) << 6) + widen(low_ii) - (widen(high_qq) << 6) - widen(low_qq);
        sum_q <= (widen(high_iq) << 6) + widen(low_iq) + (widen(high_qi) << 6) + widen(low_qi);
    end

    assign product = {sum_q, sum_i};

endmodule
