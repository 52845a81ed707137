// Reset synchronizers for the core and APB domains
module rst_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire pclk,
    input  wire presetn,
    input  wire test_mode,
    output wire core_reset_n,
    output wire apb_reset_n
);

    wire core_synced;
    wire apb_synced;

    sync_bit u_core_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_synced)
    );

    sync_bit u_apb_sync (
        .clk (pclk),
        .d   (presetn),
        .q   (apb_synced)
    );

    // test_mode hands both resets straight to the tester
    assign core_reset_n = test_mode ? rst_n : core_synced;
    assign apb_reset_n = test_mode ? presetn : apb_synced;

endmodule
