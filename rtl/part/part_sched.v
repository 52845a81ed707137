// Partition schedule, started by the first beat of each vector.
// The capture counter steers the 16 beats into the sample buffers. The step
// counter starts with beat 13 and sequences the bank reads of the vector.
// Its low bits then travel down a short history, so that the lane selects
// and the layer sums of one vector keep their timing while the next vector
// already reads.
module part_sched #(
    parameter integer LANES = 8
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                vector_start,
    input  wire [5:0]          vector_group,
    output wire                capture_enable,
    output wire [3:0]          capture_index,
    output reg                 capture_buffer,
    output reg  [16/LANES-1:0] read_strobe,
    output reg  [16/LANES-1:0] load_strobe,
    output reg  [7:0]          read_address,
    output wire [16/LANES-1:0] lane_select,
    output wire                lane_half,
    output reg                 accumulate_clear,
    output reg                 layer_done
);

    localparam integer ANTENNAS    = 16 / LANES;
    localparam integer OFFSET_BITS = (LANES == 8) ? 1 : 2;
    localparam integer STEP_BITS   = OFFSET_BITS + 3;

    reg                      capture_active;
    reg  [3:0]               capture_count;
    reg  [5:0]               capture_group;
    reg                      step_active;
    reg  [STEP_BITS-1:0]     step_count;
    reg  [6:0]               going_history;
    reg  [7*OFFSET_BITS-1:0] offset_history;
    reg  [1:0]               half_history;

    // Capture of beats 0 to 15
    assign capture_enable = vector_start || capture_active;
    assign capture_index  = vector_start ? 4'd0 : capture_count;

    always @(posedge clk) begin
        if (!reset_n) begin
            capture_active <= 1'b0;
            capture_buffer <= 1'b0;
        end else begin
            capture_active <= capture_enable && capture_index != 4'd15;
            capture_buffer <= capture_buffer ^ (capture_enable && capture_index == 4'd15);
        end
    end

    always @(posedge clk) begin
        capture_count <= capture_index + 4'd1;
    end

    always @(posedge clk) begin
        if (vector_start)
            capture_group <= vector_group;
    end

    // Step counter. It starts with beat 13, so the first read issues with
    // beat 14 and the lanes start as soon as beat 15 is in its buffer.
    wire                 window_start = capture_active && capture_count == 4'd13;
    wire                 step_going   = window_start || step_active;
    wire [STEP_BITS-1:0] step         = window_start ? {STEP_BITS{1'b0}} : step_count;

    always @(posedge clk) begin
        if (!reset_n) begin
            step_active   <= 1'b0;
            going_history <= 7'd0;
        end else begin
            step_active   <= step_going && step != {STEP_BITS{1'b1}};
            going_history <= {going_history[5:0], step_going};
        end
    end

    always @(posedge clk) begin
        if (step_going)
            step_count <= step + 1'b1;
        offset_history <= {offset_history[6*OFFSET_BITS-1:0], step[OFFSET_BITS-1:0]};
        half_history   <= {half_history[0], step[OFFSET_BITS]};
    end

    // Bank reads: word k of the banks at offset q in step 2Ak + q. The
    // strobes need no reset, as step_going drops at the first edge in reset.
    always @(posedge clk) begin
        read_strobe <= (step_going && !step[OFFSET_BITS]) ? {{ANTENNAS-1{1'b0}}, 1'b1} << step[OFFSET_BITS-1:0] : {ANTENNAS{1'b0}};
        load_strobe <= read_strobe;
    end

    always @(posedge clk) begin
        if (window_start)
            read_address[7:2] <= capture_group;
        read_address[1:0] <= step[STEP_BITS-1:STEP_BITS-2];
    end

    // Lane selects for the step two after the read, registered in each lane
    assign lane_select = {{ANTENNAS-1{1'b0}}, 1'b1} << offset_history[2*OFFSET_BITS-1:OFFSET_BITS];
    assign lane_half   = half_history[1];

    // Layer sums: the accumulator restarts six steps after the read and
    // holds a whole layer seven steps after it
    wire [OFFSET_BITS-1:0] clear_offset = offset_history[6*OFFSET_BITS-1:5*OFFSET_BITS];
    wire [OFFSET_BITS-1:0] done_offset  = offset_history[7*OFFSET_BITS-1:6*OFFSET_BITS];

    always @(posedge clk) begin
        accumulate_clear <= clear_offset == {OFFSET_BITS{1'b0}};
    end

    always @(posedge clk) begin
        if (!reset_n)
            layer_done <= 1'b0;
        else
            layer_done <= going_history[6] && done_offset == {OFFSET_BITS{1'b1}};
    end

endmodule
