// APB register file
//
// Transfers complete without wait states. Read data and the error flag are
// registered from the address phase, so they are valid throughout the
// access phase, and writes take effect at the end of the access phase.
// pready stays low while the APB side is in reset.
module apb_regs (
    input  wire        pclk,
    input  wire        reset_n,

    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         comp_method,
    output reg  [4:0]  comp_width,
    output reg  [3:0]  group_prbs,
    output reg  [4:0]  scale_shift,

    input  wire        load_busy,
    input  wire        sync_wait,
    input  wire        config_wait,
    input  wire [14:0] core_config,
    input  wire [3:0]  applied_prbs,
    input  wire [4:0]  applied_shift,
    input  wire [15:0] malformed_count,
    input  wire [15:0] early_count
);

    `include "ulcomb_defs.vh"

    localparam [15:0] ID_CODE = 16'h554C;
    localparam [7:0]  REVISION = 8'h01;

    // address decode
    wire [2:0] index = apb_paddr[4:2];
    wire       mapped = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0);
    wire       writable = (index == 3'd1) | (index == 3'd2) | (index == 3'd3);
    wire       allowed = mapped & (writable | ~apb_pwrite);
    wire       write = apb_psel & apb_penable & apb_pwrite & apb_pready & allowed;

    // write data bits that hold no field
    wire unused_write_bits = &{1'b0, apb_pwdata[31:9], apb_pwdata[7:5]};

    // status
    wire [14:0] apb_config = {scale_shift, group_prbs, comp_method, comp_width};
    wire        config_match = ~config_wait & (core_config == apb_config);
    wire        early_seen = early_count != 16'd0;
    wire        malformed_seen = malformed_count != 16'd0;

    reg [31:0] read_value;

    always @(*) begin
        case (index)
            3'd0: read_value = {ID_CODE, REVISION, LANES[7:0]};
            3'd1: read_value = {23'd0, comp_method, 3'd0, comp_width};
            3'd2: read_value = {28'd0, group_prbs};
            3'd3: read_value = {27'd0, scale_shift};
            3'd4: read_value = {22'd0, malformed_seen, early_seen, 4'd0,
                                config_match, config_wait, sync_wait, load_busy};
            3'd5: read_value = {16'd0, malformed_count};
            3'd6: read_value = {16'd0, early_count};
            default: read_value = {3'd0, applied_shift, 4'd0, applied_prbs,
                                   7'd0, core_config[5], 3'd0, core_config[4:0]};
        endcase
    end

    // read data and error from the address phase
    always @(posedge pclk) begin
        apb_prdata <= (apb_psel & ~apb_pwrite & mapped) ? read_value : 32'd0;
    end

    always @(posedge pclk) begin
        if (!reset_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= 1'b1;
            apb_pslverr <= apb_psel & ~allowed;
        end
    end

    // configuration registers
    always @(posedge pclk) begin
        if (!reset_n) begin
            comp_method <= 1'b0;
            comp_width <= 5'd9;
            group_prbs <= 4'd5;
            scale_shift <= 5'd10;
        end else if (write) begin
            case (index)
                3'd1: begin
                    comp_method <= apb_pwdata[8];
                    comp_width <= apb_pwdata[4:0];
                end
                3'd2: group_prbs <= apb_pwdata[3:0];
                default: scale_shift <= apb_pwdata[4:0];
            endcase
        end
    end

endmodule
