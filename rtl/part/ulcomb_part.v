// Uplink combiner partition. It takes its 16 antennas from slice 0 of the
// sample bus, multiplies each vector by the weights of its own banks, and
// adds the per-layer sums to the partial sums from the west. Samples and
// partial sums cross from west to east through exactly three registers.
module ulcomb_part (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,
    input  wire [127:0] smp_in_data,
    output reg  [127:0] smp_out_data,
    input  wire         smp_in_valid,
    output reg          smp_out_valid,
    input  wire         smp_in_first,
    output reg          smp_out_first,
    input  wire [5:0]   smp_in_group,
    output reg  [5:0]   smp_out_group,
    input  wire [63:0]  psum_in_data,
    output reg  [63:0]  psum_out_data,
    output reg          psum_out_valid,
    output reg  [2:0]   psum_out_layer,
    input  wire         wr_valid,
    output reg          wr_ready,
    input  wire [3:0]   wr_antenna,
    input  wire [2:0]   wr_layer,
    input  wire [5:0]   wr_group,
    input  wire [23:0]  wr_weight
);

    `include "ulcomb_defs.vh"

    localparam integer ANTENNAS = 16 / LANES;

    genvar bank;
    genvar lane;

    reg          reset_n;
    reg  [127:0] smp_west_data;
    reg          smp_west_valid;
    reg          smp_west_first;
    reg  [5:0]   smp_west_group;
    reg  [127:0] smp_middle_data;
    reg  [5:0]   smp_middle_group;
    reg          smp_middle_valid;
    reg          smp_middle_first;
    reg  [63:0]  psum_west_data;
    reg  [63:0]  psum_middle_data;
    reg          psum_middle_valid;
    reg  [2:0]   psum_middle_layer;
    reg  [2:0]   layer_count;
    reg          write_started;
    reg          write_busy;
    reg  [3:0]   write_antenna;
    reg  [2:0]   write_layer;
    reg  [5:0]   write_group;
    reg  [23:0]  write_weight;

    wire                 capture_enable;
    wire [3:0]           capture_index;
    wire                 capture_buffer;
    wire [ANTENNAS-1:0]  read_strobe;
    wire [ANTENNAS-1:0]  load_strobe;
    wire [7:0]           read_address;
    wire [ANTENNAS-1:0]  lane_select;
    wire                 lane_half;
    wire                 accumulate_clear;
    wire                 layer_done;
    wire [511:0]         samples;
    wire [767:0]         words;
    wire [15:0]          bank_done;
    wire [58*LANES-1:0]  products;
    wire [63:0]          own_sum;
    wire [63:0]          psum_next;
    wire                 smp_middle_clock;
    wire                 psum_middle_clock;

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Reset, registered once before it fans out
    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // West port registers
    always @(posedge clk) begin
        smp_west_data  <= smp_in_data;
        smp_west_group <= smp_in_group;
        psum_west_data <= psum_in_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            smp_west_valid <= 1'b0;
            smp_west_first <= 1'b0;
        end else begin
            smp_west_valid <= smp_in_valid;
            smp_west_first <= smp_in_first;
        end
    end

    // Middle stage: forwarded samples, rotated by one slice
    clock_gate u_smp_middle_gate (
        .clk     (clk),
        .en      (smp_west_valid),
        .test_en (scan_en),
        .gclk    (smp_middle_clock)
    );

    always @(posedge smp_middle_clock) begin
        smp_middle_data  <= {smp_west_data[31:0], smp_west_data[127:32]};
        smp_middle_group <= smp_west_group;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            smp_middle_valid <= 1'b0;
            smp_middle_first <= 1'b0;
        end else begin
            smp_middle_valid <= smp_west_valid;
            smp_middle_first <= smp_west_first;
        end
    end

    // Middle stage: partial sum of each layer
    psum_add u_psum_add (
        .partial (psum_west_data),
        .own     (own_sum),
        .sum     (psum_next)
    );

    clock_gate u_psum_middle_gate (
        .clk     (clk),
        .en      (layer_done),
        .test_en (scan_en),
        .gclk    (psum_middle_clock)
    );

    always @(posedge psum_middle_clock) begin
        psum_middle_data <= psum_next;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            psum_middle_valid <= 1'b0;
            psum_middle_layer <= 3'd0;
            layer_count       <= 3'd0;
        end else begin
            psum_middle_valid <= layer_done;
            psum_middle_layer <= layer_done ? layer_count : 3'd0;
            layer_count       <= layer_count + layer_done;
        end
    end

    // East port registers
    always @(posedge clk) begin
        smp_out_data  <= smp_middle_data;
        smp_out_group <= smp_middle_group;
        psum_out_data <= psum_middle_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            smp_out_valid  <= 1'b0;
            smp_out_first  <= 1'b0;
            psum_out_valid <= 1'b0;
            psum_out_layer <= 3'd0;
        end else begin
            smp_out_valid  <= smp_middle_valid;
            smp_out_first  <= smp_middle_first;
            psum_out_valid <= psum_middle_valid;
            psum_out_layer <= psum_middle_layer;
        end
    end

    // Weight write port. The weight registers load in every cycle with no
    // weight in flight, so their enable neither waits for wr_valid nor loads
    // the wr_ready pin, and they hold an accepted weight until its bank has
    // written it.
    // A transfer in the cycle that the registered reset first goes low is
    // dropped, because wr_ready only falls one edge later.
    wire write_accept = wr_valid && wr_ready && reset_n;
    wire write_done   = |bank_done;

    always @(posedge clk) begin
        write_started <= write_accept;
        if (!write_busy) begin
            write_antenna <= wr_antenna;
            write_layer   <= wr_layer;
            write_group   <= wr_group;
            write_weight  <= wr_weight;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            write_busy <= 1'b0;
            wr_ready   <= 1'b0;
        end else begin
            write_busy <= write_accept || (write_busy && !write_done);
            wr_ready   <= !(write_accept || (write_busy && !write_done));
        end
    end

    // Schedule
    part_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk              (clk),
        .reset_n          (reset_n),
        .vector_start     (smp_west_valid && smp_west_first),
        .vector_group     (smp_west_group),
        .capture_enable   (capture_enable),
        .capture_index    (capture_index),
        .capture_buffer   (capture_buffer),
        .read_strobe      (read_strobe),
        .load_strobe      (load_strobe),
        .read_address     (read_address),
        .lane_select      (lane_select),
        .lane_half        (lane_half),
        .accumulate_clear (accumulate_clear),
        .layer_done       (layer_done)
    );

    // Sample buffers
    smp_capture u_capture (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (capture_enable),
        .write_buffer (capture_buffer),
        .write_index  (capture_index),
        .write_sample (smp_west_data[31:0]),
        .samples      (samples)
    );

    // Weight banks, one per antenna
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            bank_ctrl u_bank (
                .clk            (clk),
                .reset_n        (reset_n),
                .scan_en        (scan_en),
                .vector_read    (read_strobe[bank % ANTENNAS]),
                .vector_load    (load_strobe[bank % ANTENNAS]),
                .vector_address (read_address),
                .write_start    (write_started && write_antenna == bank),
                .write_address  ({write_group, write_layer[2:1]}),
                .write_half     (write_layer[0]),
                .write_weight   (write_weight),
                .word           (words[48*bank +: 48]),
                .write_done     (bank_done[bank])
            );
        end
    endgenerate

    // Multiply lanes, each on its own run of antennas
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            mac_lane #(
                .LANES (LANES)
            ) u_lane (
                .clk         (clk),
                .samples     (samples[512/LANES*lane +: 512/LANES]),
                .words       (words[768/LANES*lane +: 768/LANES]),
                .select_next (lane_select),
                .half_next   (lane_half),
                .product     (products[58*lane +: 58])
            );
        end
    endgenerate

    // Layer sums
    adder_tree #(
        .LANES (LANES)
    ) u_tree (
        .clk     (clk),
        .products (products),
        .clear   (accumulate_clear),
        .own_sum (own_sum)
    );

endmodule
