// Ping-pong sample buffers for the partition's own antennas
module smp_capture (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         write_enable,
    input  wire         write_buffer,
    input  wire [3:0]   write_index,
    input  wire [31:0]  write_sample,
    output wire [511:0] samples
);

    genvar entry;

    // One gated 32-bit register per entry and buffer. The compute side
    // always reads the buffer that is not being filled.
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            wire       clock_a;
            wire       clock_b;
            reg [31:0] sample_a;
            reg [31:0] sample_b;

            clock_gate u_gate_a (
                .clk     (clk),
                .en      (write_enable && !write_buffer && write_index == entry),
                .test_en (scan_en),
                .gclk    (clock_a)
            );

            clock_gate u_gate_b (
                .clk     (clk),
                .en      (write_enable && write_buffer && write_index == entry),
                .test_en (scan_en),
                .gclk    (clock_b)
            );

            always @(posedge clock_a)
                sample_a <= write_sample;

            always @(posedge clock_b)
                sample_b <= write_sample;

            assign samples[32*entry+31:32*entry] = write_buffer ? sample_a : sample_b;
        end
    endgenerate

endmodule
