// Output formatter at the east end of the strip
//
// Takes the final partial sums from the last partition, shifts each half
// right by the vector's SCALE.SHIFT with rounding half up, saturates it to
// 16 bits and drives the layer stream. The symbol mark and shift of every
// vector wait in a small FIFO, written when the framer accepts the vector
// and read when its layer 0 comes back.
module out_fmt (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire [63:0] psum_data,
    input  wire        psum_valid,
    input  wire [2:0]  psum_layer,

    input  wire        vector_push,
    input  wire        vector_symbol,
    input  wire [4:0]  vector_shift,

    output reg  [31:0] lyr_data,
    output reg         lyr_valid,
    output reg  [2:0]  lyr_layer,
    output reg         lyr_first
);

    // Hold this unit in reset for two cycles after the core reset ends. The
    // partitions see the reset one register later and can still put out a
    // sum from before the reset in that time.
    reg [1:0] reset_hold;
    wire      active = reset_n & reset_hold[1];

    always @(posedge clk) begin
        reset_hold <= reset_n ? {reset_hold[0], 1'b1} : 2'b00;
    end

    // vector FIFO, written from the west end
    reg       push;
    reg       push_symbol;
    reg [4:0] push_shift;
    reg [5:0] vector_entry [0:3];
    reg [1:0] write_index;
    reg [1:0] read_index;

    always @(posedge clk) begin
        push_symbol <= vector_symbol;
        push_shift <= vector_shift;
        if (push)
            vector_entry[write_index] <= {push_symbol, push_shift};
    end

    always @(posedge clk) begin
        if (!active)
            push <= 1'b0;
        else
            push <= vector_push;
    end

    // sum capture
    reg        sum_valid;
    reg [2:0]  sum_layer;
    reg [63:0] sum_data;
    wire       sum_clk;

    clock_gate u_sum_gate (
        .clk     (clk),
        .en      (psum_valid),
        .test_en (scan_en),
        .gclk    (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_data <= psum_data;
    end

    always @(posedge clk) begin
        sum_layer <= psum_layer;
    end

    // shift with the round bit kept below the result
    reg  [4:0]  held_shift;
    wire [5:0]  head = vector_entry[read_index];
    wire        head_layer = sum_valid & (sum_layer == 3'd0);
    wire [4:0]  shift = head_layer ? head[4:0] : held_shift;
    wire signed [32:0] i_extended = {sum_data[31:0], 1'b0};
    wire signed [32:0] q_extended = {sum_data[63:32], 1'b0};
    wire signed [32:0] i_shifted = i_extended >>> shift;
    wire signed [32:0] q_shifted = q_extended >>> shift;

    always @(posedge clk) begin
        if (!active) begin
            sum_valid <= 1'b0;
            write_index <= 2'd0;
            read_index <= 2'd0;
        end else begin
            sum_valid <= psum_valid;
            if (push)
                write_index <= write_index + 2'd1;
            if (head_layer)
                read_index <= read_index + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (head_layer)
            held_shift <= head[4:0];
    end

    // round and saturate
    reg        round_valid;
    reg [2:0]  round_layer;
    reg        round_first;
    reg [32:0] round_i;
    reg [32:0] round_q;
    wire       round_clk;

    clock_gate u_round_gate (
        .clk     (clk),
        .en      (sum_valid),
        .test_en (scan_en),
        .gclk    (round_clk)
    );

    always @(posedge round_clk) begin
        round_i <= i_shifted;
        round_q <= q_shifted;
        round_layer <= sum_layer;
        round_first <= head_layer & head[5];
    end

    always @(posedge clk) begin
        if (!active)
            round_valid <= 1'b0;
        else
            round_valid <= sum_valid;
    end

    // The shifted value fits 31 bits whenever the round bit can be set, so
    // the 32-bit add never overflows.
    wire [31:0] i_rounded = round_i[32:1] + {31'd0, round_i[0]};
    wire [31:0] q_rounded = round_q[32:1] + {31'd0, round_q[0]};
    wire        i_fits = (i_rounded[31:15] == 17'd0) | (i_rounded[31:15] == 17'h1FFFF);
    wire        q_fits = (q_rounded[31:15] == 17'd0) | (q_rounded[31:15] == 17'h1FFFF);
    wire [15:0] i_out = i_fits ? i_rounded[15:0] : {i_rounded[31], {15{~i_rounded[31]}}};
    wire [15:0] q_out = q_fits ? q_rounded[15:0] : {q_rounded[31], {15{~q_rounded[31]}}};

    // layer stream pins
    always @(posedge clk) begin
        if (!active | !round_valid) begin
            lyr_data <= 32'd0;
            lyr_valid <= 1'b0;
            lyr_layer <= 3'd0;
            lyr_first <= 1'b0;
        end else begin
            lyr_data <= {q_out, i_out};
            lyr_valid <= 1'b1;
            lyr_layer <= round_layer;
            lyr_first <= round_first;
        end
    end

endmodule
