// Two-stage synchronizer for one level signal
module sync_bit (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg meta;
    reg sync;

    always @(posedge clk) begin
        meta <= d;
        sync <= meta;
    end

    assign q = sync;

endmodule
