// Beamforming-weight section parser
//
// Takes complete sections from the section buffer in arrival order. The
// first word is the header, which is checked against the ranges, the COMP
// setting and the stored end, and against the length its fields imply (a
// short shift-and-add loop). A good section is then walked one bit a cycle
// through its exponent and I/Q fields, and each antenna's fields go to the
// decompressor. Only one weight is in flight below the parser at a time.
module bfw_parser (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        section_ready,
    input  wire        section_discard,
    input  wire        section_keep_bad,
    input  wire [5:0]  section_comp,
    input  wire [13:0] section_last_byte,
    output wire        section_fetch,
    output wire        section_done,

    input  wire        word_valid,
    input  wire [63:0] word_data,
    output wire        word_take,

    output wire        field_valid,
    output wire [15:0] field_i,
    output wire [15:0] field_q,
    output wire [3:0]  field_exponent,
    output wire        field_method,
    output wire [4:0]  field_width,
    output wire [5:0]  field_antenna,
    output wire [5:0]  field_group,
    output wire [2:0]  field_layer,
    input  wire        saturated,
    input  wire        downstream_busy,

    output wire        busy,
    output reg  [15:0] malformed_count
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] HEADER  = 3'd1;
    localparam [2:0] CHECK   = 3'd2;
    localparam [2:0] PAYLOAD = 3'd3;
    localparam [2:0] FINISH  = 3'd4;

    localparam [1:0] EXPONENT = 2'd0;
    localparam [1:0] I_FIELD  = 2'd1;
    localparam [1:0] Q_FIELD  = 2'd2;

    reg [2:0] state;

    // COMP and the stored end are taken with the header, off the table's mux
    reg        method;
    reg [4:0]  width;
    reg [13:0] last_byte;

    // header fields, taken from the section's first word
    reg [15:0] length_less;
    reg [2:0]  layer;
    reg [5:0]  start_antenna;
    reg [5:0]  antennas_less;
    reg [5:0]  start_group;
    reg [5:0]  groups_less;
    reg        header_bad;

    wire [7:0] header_length_high = word_data[7:0];
    wire [7:0] header_length_low = word_data[15:8];
    wire [7:0] header_layer = word_data[23:16];
    wire [7:0] header_start_antenna = word_data[31:24];
    wire [7:0] header_antennas = word_data[39:32];
    wire [7:0] header_start_group = word_data[47:40];
    wire [7:0] header_groups = word_data[55:48];

    wire [8:0] antenna_top = {1'b0, header_start_antenna} + {1'b0, header_antennas};
    wire [8:0] group_top = {1'b0, header_start_group} + {1'b0, header_groups};
    wire       width_bad = (section_comp[4:0] == 5'd0) |
                           (section_comp[4:0] > (section_comp[5] ? 5'd11 : 5'd16));
    wire       fields_bad = (header_layer[7:3] != 5'd0) | (antenna_top > 9'd63) |
                            (group_top > 9'd63) | width_bad | section_keep_bad;

    // Implied payload bits: groups * (2 * width * antennas + 4 for block
    // floating point), by two 7-step shift-and-add passes. Step 7 switches
    // from the first product to the second, and step 15 decides.
    reg [3:0]  check_step;
    reg [17:0] product;
    reg [6:0]  multiplier;
    reg [11:0] group_bits;

    wire [11:0] addend = check_step[3] ? group_bits : {6'd0, width, 1'b0};
    wire [17:0] product_next = {product[16:0], 1'b0} + (multiplier[6] ? {6'd0, addend} : 18'd0);
    wire [14:0] implied_less = product[17:3] + {14'd0, product[2:0] != 3'd0} + 15'd7;
    wire        length_bad = (length_less != {1'b0, implied_less}) |
                             (length_less != {2'd0, last_byte});

    // payload walk
    reg [63:0] bits;
    reg [6:0]  bits_left;
    reg [1:0]  field;
    reg [4:0]  field_bit;
    reg [3:0]  exponent;
    reg [15:0] i_bits;
    reg [14:0] q_bits;
    reg [5:0]  antenna;
    reg [5:0]  group;
    reg        malformed;
    reg        saturation_seen;

    wire       bit_in = bits[63];
    wire [5:0] last_antenna = start_antenna + antennas_less;
    wire [5:0] last_group = start_group + groups_less;
    wire       antenna_end = antenna == last_antenna;
    wire       group_end = group == last_group;
    wire       field_end = (field == EXPONENT) ? (field_bit == 5'd3) : (field_bit == width - 5'd1);
    wire       field_last = (field == Q_FIELD) & field_end;
    wire       consume = (state == PAYLOAD) & (bits_left != 7'd0) & ~(field_last & downstream_busy);
    wire       emit = consume & field_last;
    wire       refill = (bits_left == 7'd0) | ((bits_left == 7'd1) & consume);
    wire       drained = (state == FINISH) & ~downstream_busy;

    assign section_fetch = (state == IDLE) & section_ready & ~section_discard;
    assign section_done = drained;
    assign word_take = word_valid & ((state == HEADER) | ((state == PAYLOAD) & refill));

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (section_ready)
                        state <= section_discard ? FINISH : HEADER;
                end
                HEADER: begin
                    if (word_valid)
                        state <= CHECK;
                end
                CHECK: begin
                    if (check_step == 4'd15)
                        state <= (header_bad | length_bad) ? FINISH : PAYLOAD;
                end
                PAYLOAD: begin
                    if (emit & antenna_end & group_end)
                        state <= FINISH;
                end
                default: begin
                    if (!downstream_busy)
                        state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (state)
            IDLE: begin
                malformed <= section_discard;
            end
            HEADER: begin
                method <= section_comp[5];
                width <= section_comp[4:0];
                last_byte <= section_last_byte;
                length_less <= {header_length_high, header_length_low} - 16'd1;
                layer <= header_layer[2:0];
                start_antenna <= header_start_antenna[5:0];
                antennas_less <= header_antennas[5:0];
                start_group <= header_start_group[5:0];
                groups_less <= header_groups[5:0];
                header_bad <= fields_bad;
                check_step <= 4'd0;
                product <= 18'd0;
                multiplier <= {1'b0, header_antennas[5:0]} + 7'd1;
                bits_left <= 7'd0;
            end
            CHECK: begin
                check_step <= check_step + 4'd1;
                if (check_step == 4'd7) begin
                    group_bits <= product[11:0] + (method ? 12'd0 : 12'd4);
                    product <= 18'd0;
                    multiplier <= {1'b0, groups_less} + 7'd1;
                end else begin
                    product <= product_next;
                    multiplier <= {multiplier[5:0], 1'b0};
                end
                malformed <= header_bad | length_bad;
                antenna <= start_antenna;
                group <= start_group;
                field <= method ? I_FIELD : EXPONENT;
                field_bit <= 5'd0;
            end
            PAYLOAD: begin
                if (word_take) begin
                    bits <= {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24],
                             word_data[39:32], word_data[47:40], word_data[55:48], word_data[63:56]};
                    bits_left <= 7'd64;
                end else if (consume) begin
                    bits <= {bits[62:0], 1'b0};
                    bits_left <= bits_left - 7'd1;
                end
                if (consume) begin
                    case (field)
                        EXPONENT: exponent <= {exponent[2:0], bit_in};
                        I_FIELD:  i_bits <= {i_bits[14:0], bit_in};
                        default:  q_bits <= {q_bits[13:0], bit_in};
                    endcase
                    field_bit <= field_end ? 5'd0 : field_bit + 5'd1;
                    if (field_end) begin
                        case (field)
                            EXPONENT: field <= I_FIELD;
                            I_FIELD:  field <= Q_FIELD;
                            default:  field <= (antenna_end & ~method) ? EXPONENT : I_FIELD;
                        endcase
                    end
                    if (emit) begin
                        antenna <= antenna_end ? start_antenna : antenna + 6'd1;
                        group <= group + {5'd0, antenna_end};
                    end
                end
            end
            default: begin
            end
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n | section_done)
            saturation_seen <= 1'b0;
        else if (saturated)
            saturation_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (!reset_n)
            malformed_count <= 16'd0;
        else if (section_done & (malformed | saturation_seen) & (malformed_count != 16'hFFFF))
            malformed_count <= malformed_count + 16'd1;
    end

    assign field_valid = emit;
    assign field_i = i_bits;
    assign field_q = {q_bits, bit_in};
    assign field_exponent = exponent;
    assign field_method = method;
    assign field_width = width;
    assign field_antenna = antenna;
    assign field_group = group;
    assign field_layer = layer;
    assign busy = state != IDLE;

endmodule
