// Configuration and status handshakes between pclk and clk
//
// Each direction runs a toggle handshake that never stops: the sender loads
// its hold register and flips its toggle as soon as the previous toggle has
// come back, and the receiver captures the hold register when it sees the
// toggle change. The hold register only changes together with the toggle, so
// it is stable by the time the two-stage synchronizer has passed the toggle.
// A reset of either side alone at most repeats one transfer. After a core
// reset the first transfer it sees may have been loaded before APB was
// written, so the core acknowledges it and takes the next one.
module cfg_sync (
    input  wire        pclk,
    input  wire        apb_reset_n,
    input  wire [14:0] apb_config,
    output reg  [58:0] apb_status,

    input  wire        clk,
    input  wire        core_reset_n,
    output reg  [14:0] core_config,
    output reg         core_config_valid,
    input  wire [58:0] core_status
);

    reg        config_ack;
    reg        config_primed;
    reg        status_ack;

    // configuration, pclk side
    reg        config_toggle;
    reg [14:0] config_hold;
    wire       config_returned;
    wire       config_free = config_returned == config_toggle;

    sync_bit u_config_ack_sync (
        .clk (pclk),
        .d   (config_ack),
        .q   (config_returned)
    );

    always @(posedge pclk) begin
        if (!apb_reset_n)
            config_toggle <= 1'b0;
        else if (config_free)
            config_toggle <= ~config_toggle;
    end

    always @(posedge pclk) begin
        if (apb_reset_n & config_free)
            config_hold <= apb_config;
    end

    // configuration, clk side
    wire config_seen;

    sync_bit u_config_sync (
        .clk (clk),
        .d   (config_toggle),
        .q   (config_seen)
    );

    always @(posedge clk) begin
        if (!core_reset_n) begin
            config_ack <= 1'b0;
            config_primed <= 1'b0;
            core_config_valid <= 1'b0;
            core_config <= 15'd0;
        end else if (config_seen != config_ack) begin
            config_ack <= config_seen;
            config_primed <= 1'b1;
            if (config_primed) begin
                core_config_valid <= 1'b1;
                core_config <= config_hold;
            end
        end
    end

    // status, clk side
    reg        status_toggle;
    reg [58:0] status_hold;
    wire       status_returned;
    wire       status_free = status_returned == status_toggle;

    sync_bit u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_returned)
    );

    always @(posedge clk) begin
        if (!core_reset_n)
            status_toggle <= 1'b0;
        else if (status_free)
            status_toggle <= ~status_toggle;
    end

    always @(posedge clk) begin
        if (core_reset_n & status_free)
            status_hold <= core_status;
    end

    // status, pclk side
    wire status_seen;

    sync_bit u_status_sync (
        .clk (pclk),
        .d   (status_toggle),
        .q   (status_seen)
    );

    always @(posedge pclk) begin
        if (!apb_reset_n) begin
            status_ack <= 1'b0;
            apb_status <= 59'd0;
        end else if (status_seen != status_ack) begin
            status_ack <= status_seen;
            apb_status <= status_hold;
        end
    end

endmodule
