// Sample framer at the west end of the strip
//
// Registers the FFT bus at its pins and passes accepted vectors to the first
// partition with their PRB group. A vector is accepted when it starts at
// least one vector time after the previous accepted start, once the first
// configuration has arrived and a vector marked with fft_symbol has been
// seen. Early starts are dropped and counted. The symbol mark and the output
// shift of each accepted vector are handed to the output formatter.
module smp_framer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire [127:0] fft_data,
    input  wire         fft_valid,
    input  wire         fft_first,
    input  wire         fft_symbol,

    input  wire         config_valid,
    input  wire [3:0]   config_prbs,
    input  wire [4:0]   config_shift,

    output reg  [127:0] smp_data,
    output reg          smp_valid,
    output reg          smp_first,
    output reg  [5:0]   smp_group,

    output reg          vector_push,
    output reg          vector_symbol,
    output reg  [4:0]   vector_shift,

    output reg  [3:0]   applied_prbs,
    output reg  [4:0]   applied_shift,
    output reg  [15:0]  early_count
);

    `include "ulcomb_defs.vh"

    localparam integer VECTOR_LENGTH = 128 / LANES;
    localparam [5:0]   VECTOR_CYCLES = VECTOR_LENGTH[5:0];

    // pin registers
    reg [127:0] pin_data;
    reg         pin_valid;
    reg         pin_first;
    reg         pin_symbol;

    always @(posedge clk) begin
        pin_data <= fft_data;
        pin_valid <= fft_valid;
        pin_first <= fft_first;
        pin_symbol <= fft_symbol;
    end

    // start spacing and acceptance
    reg [5:0] spacing;
    reg       symbol_seen;
    reg [3:0] beats_left;

    wire start = pin_valid & pin_first;
    wire spaced = spacing == VECTOR_CYCLES;
    wire accept = start & spaced & config_valid & (symbol_seen | pin_symbol);
    wire early = start & ~spaced;
    wire beat = accept | (beats_left != 4'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            spacing <= VECTOR_CYCLES;
            symbol_seen <= 1'b0;
            beats_left <= 4'd0;
            smp_valid <= 1'b0;
            smp_first <= 1'b0;
            vector_push <= 1'b0;
        end else begin
            if (accept)
                spacing <= 6'd1;
            else if (!spaced)
                spacing <= spacing + 6'd1;
            symbol_seen <= symbol_seen | accept;
            if (accept)
                beats_left <= 4'd15;
            else if (beat)
                beats_left <= beats_left - 4'd1;
            smp_valid <= beat;
            smp_first <= accept;
            vector_push <= accept;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            early_count <= 16'd0;
        else if (early & (early_count != 16'hFFFF))
            early_count <= early_count + 16'd1;
    end

    // sample bus to the first partition
    wire data_clk;

    clock_gate u_data_gate (
        .clk     (clk),
        .en      (beat),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    always @(posedge data_clk) begin
        smp_data <= pin_data;
    end

    // subcarrier, PRB and group counters
    reg [3:0] subcarrier;
    reg [3:0] prb;
    reg [5:0] group;

    // PRBS of 0 means 16, which the 4-bit wrap of 0 - 1 gives for free
    wire [3:0] last_prb = applied_prbs - 4'd1;
    wire       prb_end = subcarrier == 4'd11;
    wire       group_end = prb_end & (prb == last_prb);
    wire [5:0] next_group = (group_end & (group != 6'd63)) ? group + 6'd1 : group;

    always @(posedge clk) begin
        if (!reset_n) begin
            applied_prbs <= 4'd0;
            applied_shift <= 5'd0;
        end else if (accept & pin_symbol) begin
            applied_prbs <= config_prbs;
            applied_shift <= config_shift;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            if (pin_symbol) begin
                subcarrier <= 4'd0;
                prb <= 4'd0;
                group <= 6'd0;
                smp_group <= 6'd0;
                vector_shift <= config_shift;
            end else begin
                subcarrier <= prb_end ? 4'd0 : subcarrier + 4'd1;
                prb <= group_end ? 4'd0 : prb + {3'd0, prb_end};
                group <= next_group;
                smp_group <= next_group;
                vector_shift <= applied_shift;
            end
            vector_symbol <= pin_symbol;
        end
    end

endmodule
