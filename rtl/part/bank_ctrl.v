// Weight bank of one antenna with its read register and write scheduler.
// Vector reads come from the partition schedule and always win the memory.
// A weight write is a read-modify-write of its word: the word is read in a
// free cycle, merged with the new half in the merge register, and written
// back in the next free cycle after that.
module bank_ctrl (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        vector_read,
    input  wire        vector_load,
    input  wire [7:0]  vector_address,
    input  wire        write_start,
    input  wire [7:0]  write_address,
    input  wire        write_half,
    input  wire [23:0] write_weight,
    output reg  [47:0] word,
    output wire        write_done
);

    reg         read_wait;
    reg         merge_pending;
    reg         write_wait;
    reg  [47:0] merged;
    // Bits 63:48 are written as 0 and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        memory_clock;
    wire        word_clock;
    wire        merge_clock;

    // Memory access
    wire read_request   = write_start || read_wait;
    wire memory_enable  = vector_read || read_request || write_wait;
    wire memory_write   = write_wait && !vector_read;
    wire [7:0] address  = vector_read ? vector_address : write_address;

    clock_gate u_memory_gate (
        .clk     (clk),
        .en      (memory_enable),
        .test_en (scan_en),
        .gclk    (memory_clock)
    );

    sram_256x64 u_bank (
        .clk   (memory_clock),
        .ce    (memory_enable),
        .we    (memory_write),
        .addr  (address),
        .wdata ({16'd0, merged}),
        .rdata (read_data)
    );

    // Read register
    clock_gate u_word_gate (
        .clk     (clk),
        .en      (vector_load),
        .test_en (scan_en),
        .gclk    (word_clock)
    );

    always @(posedge word_clock)
        word <= read_data[47:0];

    // Merge register
    clock_gate u_merge_gate (
        .clk     (clk),
        .en      (merge_pending),
        .test_en (scan_en),
        .gclk    (merge_clock)
    );

    always @(posedge merge_clock)
        merged <= write_half ? {write_weight, read_data[23:0]} : {read_data[47:24], write_weight};

    // Write scheduler
    always @(posedge clk) begin
        if (!reset_n) begin
            read_wait     <= 1'b0;
            merge_pending <= 1'b0;
            write_wait    <= 1'b0;
        end else begin
            read_wait     <= read_request && vector_read;
            merge_pending <= read_request && !vector_read;
            write_wait    <= merge_pending || (write_wait && vector_read);
        end
    end

    assign write_done = memory_write;

endmodule
