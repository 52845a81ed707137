// Uplink combiner top level: pins, the strip's units and four partitions
module ulcomb_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [127:0] fft_data,
    input  wire         fft_valid,
    input  wire         fft_first,
    input  wire         fft_symbol,

    output wire [31:0]  lyr_data,
    output wire         lyr_valid,
    output wire [2:0]   lyr_layer,
    output wire         lyr_first,

    input  wire [63:0]  bfw_tdata,
    input  wire [7:0]   bfw_tkeep,
    input  wire         bfw_tlast,
    input  wire         bfw_tvalid,
    output wire         bfw_tready,

    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr
);

    // resets
    wire core_reset_n;
    wire apb_reset_n;

    rst_sync u_rst_sync (
        .clk          (clk),
        .rst_n        (rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .test_mode    (test_mode),
        .core_reset_n (core_reset_n),
        .apb_reset_n  (apb_reset_n)
    );

    // one reset register per partition
    reg [3:0] part_reset_n;

    always @(posedge clk) begin
        part_reset_n <= {4{core_reset_n}};
    end

    // registers and handshakes
    wire        comp_method;
    wire [4:0]  comp_width;
    wire [3:0]  group_prbs;
    wire [4:0]  scale_shift;
    wire [58:0] apb_status;
    wire [58:0] core_status;
    wire [14:0] core_config;
    wire        config_valid;

    wire        load_busy;
    wire        sync_wait;
    wire [3:0]  applied_prbs;
    wire [4:0]  applied_shift;
    wire [15:0] malformed_count;
    wire [15:0] early_count;

    assign core_status = {early_count, malformed_count, applied_shift, applied_prbs,
                          core_config, ~config_valid, sync_wait, load_busy};

    apb_regs u_apb_regs (
        .pclk            (pclk),
        .reset_n         (apb_reset_n),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .comp_method     (comp_method),
        .comp_width      (comp_width),
        .group_prbs      (group_prbs),
        .scale_shift     (scale_shift),
        .load_busy       (apb_status[0]),
        .sync_wait       (apb_status[1]),
        .config_wait     (apb_status[2]),
        .core_config     (apb_status[17:3]),
        .applied_prbs    (apb_status[21:18]),
        .applied_shift   (apb_status[26:22]),
        .malformed_count (apb_status[42:27]),
        .early_count     (apb_status[58:43])
    );

    cfg_sync u_cfg_sync (
        .pclk              (pclk),
        .apb_reset_n       (apb_reset_n),
        .apb_config        ({scale_shift, group_prbs, comp_method, comp_width}),
        .apb_status        (apb_status),
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .core_config       (core_config),
        .core_config_valid (config_valid),
        .core_status       (core_status)
    );

    // weight path
    wire        section_ready;
    wire        section_discard;
    wire        section_keep_bad;
    wire [5:0]  section_comp;
    wire [13:0] section_last_byte;
    wire        section_fetch;
    wire        section_done;
    wire        word_valid;
    wire [63:0] word_data;
    wire        word_take;
    wire        buffer_loading;

    sect_buf u_sect_buf (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .bfw_tdata         (bfw_tdata),
        .bfw_tkeep         (bfw_tkeep),
        .bfw_tlast         (bfw_tlast),
        .bfw_tvalid        (bfw_tvalid),
        .bfw_tready        (bfw_tready),
        .config_valid      (config_valid),
        .config_comp       (core_config[5:0]),
        .section_ready     (section_ready),
        .section_discard   (section_discard),
        .section_keep_bad  (section_keep_bad),
        .section_comp      (section_comp),
        .section_last_byte (section_last_byte),
        .section_fetch     (section_fetch),
        .section_done      (section_done),
        .word_valid        (word_valid),
        .word_data         (word_data),
        .word_take         (word_take),
        .sync_wait         (sync_wait),
        .loading           (buffer_loading)
    );

    wire        field_valid;
    wire [15:0] field_i;
    wire [15:0] field_q;
    wire [3:0]  field_exponent;
    wire        field_method;
    wire [4:0]  field_width;
    wire [5:0]  field_antenna;
    wire [5:0]  field_group;
    wire [2:0]  field_layer;
    wire        saturated;
    wire        decomp_busy;
    wire        dist_busy;
    wire        parser_busy;

    bfw_parser u_bfw_parser (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .section_ready     (section_ready),
        .section_discard   (section_discard),
        .section_keep_bad  (section_keep_bad),
        .section_comp      (section_comp),
        .section_last_byte (section_last_byte),
        .section_fetch     (section_fetch),
        .section_done      (section_done),
        .word_valid        (word_valid),
        .word_data         (word_data),
        .word_take         (word_take),
        .field_valid       (field_valid),
        .field_i           (field_i),
        .field_q           (field_q),
        .field_exponent    (field_exponent),
        .field_method      (field_method),
        .field_width       (field_width),
        .field_antenna     (field_antenna),
        .field_group       (field_group),
        .field_layer       (field_layer),
        .saturated         (saturated),
        .downstream_busy   (decomp_busy | dist_busy),
        .busy              (parser_busy),
        .malformed_count   (malformed_count)
    );

    assign load_busy = buffer_loading | parser_busy;

    wire        weight_valid;
    wire [23:0] weight_value;
    wire [5:0]  weight_antenna;
    wire [5:0]  weight_group;
    wire [2:0]  weight_layer;

    bfw_decomp u_bfw_decomp (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .field_valid    (field_valid),
        .field_i        (field_i),
        .field_q        (field_q),
        .field_exponent (field_exponent),
        .field_method   (field_method),
        .field_width    (field_width),
        .field_antenna  (field_antenna),
        .field_group    (field_group),
        .field_layer    (field_layer),
        .weight_valid   (weight_valid),
        .weight_value   (weight_value),
        .weight_antenna (weight_antenna),
        .weight_group   (weight_group),
        .weight_layer   (weight_layer),
        .saturated      (saturated),
        .busy           (decomp_busy)
    );

    wire [3:0]  wr_valid;
    wire [3:0]  wr_ready;
    wire [3:0]  wr_antenna;
    wire [2:0]  wr_layer;
    wire [5:0]  wr_group;
    wire [23:0] wr_weight;

    wr_dist u_wr_dist (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .weight_valid   (weight_valid),
        .weight_antenna (weight_antenna),
        .weight_layer   (weight_layer),
        .weight_group   (weight_group),
        .weight_value   (weight_value),
        .busy           (dist_busy),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_antenna     (wr_antenna),
        .wr_layer       (wr_layer),
        .wr_group       (wr_group),
        .wr_weight      (wr_weight)
    );

    // sample framer
    wire [127:0] west_data;
    wire         west_valid;
    wire         west_first;
    wire [5:0]   west_group;
    wire         vector_push;
    wire         vector_symbol;
    wire [4:0]   vector_shift;

    smp_framer u_smp_framer (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .fft_data      (fft_data),
        .fft_valid     (fft_valid),
        .fft_first     (fft_first),
        .fft_symbol    (fft_symbol),
        .config_valid  (config_valid),
        .config_prbs   (core_config[9:6]),
        .config_shift  (core_config[14:10]),
        .smp_data      (west_data),
        .smp_valid     (west_valid),
        .smp_first     (west_first),
        .smp_group     (west_group),
        .vector_push   (vector_push),
        .vector_symbol (vector_symbol),
        .vector_shift  (vector_shift),
        .applied_prbs  (applied_prbs),
        .applied_shift (applied_shift),
        .early_count   (early_count)
    );

    // partition chain, west to east
    wire [127:0] hop1_data;
    wire         hop1_valid;
    wire         hop1_first;
    wire [5:0]   hop1_group;
    wire [63:0]  hop1_psum;
    wire [127:0] hop2_data;
    wire         hop2_valid;
    wire         hop2_first;
    wire [5:0]   hop2_group;
    wire [63:0]  hop2_psum;
    wire [127:0] hop3_data;
    wire         hop3_valid;
    wire         hop3_first;
    wire [5:0]   hop3_group;
    wire [63:0]  hop3_psum;
    wire [15:0]  scan_hop1;
    wire [15:0]  scan_hop2;
    wire [15:0]  scan_hop3;

    wire [63:0]  east_psum;
    wire         east_psum_valid;
    wire [2:0]   east_psum_layer;

    // outputs that nothing reads
    wire [127:0] unused_east_data;
    wire         unused_east_valid;
    wire         unused_east_first;
    wire [5:0]   unused_east_group;
    wire [2:0]   unused_psum_valid;
    wire [8:0]   unused_psum_layer;

    ulcomb_part u_part0 (
        .clk            (clk),
        .rst_n          (part_reset_n[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_hop1),
        .smp_in_data    (west_data),
        .smp_in_valid   (west_valid),
        .smp_in_first   (west_first),
        .smp_in_group   (west_group),
        .smp_out_data   (hop1_data),
        .smp_out_valid  (hop1_valid),
        .smp_out_first  (hop1_first),
        .smp_out_group  (hop1_group),
        .psum_in_data   (64'd0),
        .psum_out_data  (hop1_psum),
        .psum_out_valid (unused_psum_valid[0]),
        .psum_out_layer (unused_psum_layer[2:0]),
        .wr_valid       (wr_valid[0]),
        .wr_ready       (wr_ready[0]),
        .wr_antenna     (wr_antenna),
        .wr_layer       (wr_layer),
        .wr_group       (wr_group),
        .wr_weight      (wr_weight)
    );

    ulcomb_part u_part1 (
        .clk            (clk),
        .rst_n          (part_reset_n[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_hop1),
        .scan_out       (scan_hop2),
        .smp_in_data    (hop1_data),
        .smp_in_valid   (hop1_valid),
        .smp_in_first   (hop1_first),
        .smp_in_group   (hop1_group),
        .smp_out_data   (hop2_data),
        .smp_out_valid  (hop2_valid),
        .smp_out_first  (hop2_first),
        .smp_out_group  (hop2_group),
        .psum_in_data   (hop1_psum),
        .psum_out_data  (hop2_psum),
        .psum_out_valid (unused_psum_valid[1]),
        .psum_out_layer (unused_psum_layer[5:3]),
        .wr_valid       (wr_valid[1]),
        .wr_ready       (wr_ready[1]),
        .wr_antenna     (wr_antenna),
        .wr_layer       (wr_layer),
        .wr_group       (wr_group),
        .wr_weight      (wr_weight)
    );

    ulcomb_part u_part2 (
        .clk            (clk),
        .rst_n          (part_reset_n[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_hop2),
        .scan_out       (scan_hop3),
        .smp_in_data    (hop2_data),
        .smp_in_valid   (hop2_valid),
        .smp_in_first   (hop2_first),
        .smp_in_group   (hop2_group),
        .smp_out_data   (hop3_data),
        .smp_out_valid  (hop3_valid),
        .smp_out_first  (hop3_first),
        .smp_out_group  (hop3_group),
        .psum_in_data   (hop2_psum),
        .psum_out_data  (hop3_psum),
        .psum_out_valid (unused_psum_valid[2]),
        .psum_out_layer (unused_psum_layer[8:6]),
        .wr_valid       (wr_valid[2]),
        .wr_ready       (wr_ready[2]),
        .wr_antenna     (wr_antenna),
        .wr_layer       (wr_layer),
        .wr_group       (wr_group),
        .wr_weight      (wr_weight)
    );

    ulcomb_part u_part3 (
        .clk            (clk),
        .rst_n          (part_reset_n[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_hop3),
        .scan_out       (scan_out),
        .smp_in_data    (hop3_data),
        .smp_in_valid   (hop3_valid),
        .smp_in_first   (hop3_first),
        .smp_in_group   (hop3_group),
        .smp_out_data   (unused_east_data),
        .smp_out_valid  (unused_east_valid),
        .smp_out_first  (unused_east_first),
        .smp_out_group  (unused_east_group),
        .psum_in_data   (hop3_psum),
        .psum_out_data  (east_psum),
        .psum_out_valid (east_psum_valid),
        .psum_out_layer (east_psum_layer),
        .wr_valid       (wr_valid[3]),
        .wr_ready       (wr_ready[3]),
        .wr_antenna     (wr_antenna),
        .wr_layer       (wr_layer),
        .wr_group       (wr_group),
        .wr_weight      (wr_weight)
    );

    // output formatter
    out_fmt u_out_fmt (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .psum_data     (east_psum),
        .psum_valid    (east_psum_valid),
        .psum_layer    (east_psum_layer),
        .vector_push   (vector_push),
        .vector_symbol (vector_symbol),
        .vector_shift  (vector_shift),
        .lyr_data      (lyr_data),
        .lyr_valid     (lyr_valid),
        .lyr_layer     (lyr_layer),
        .lyr_first     (lyr_first)
    );

endmodule
