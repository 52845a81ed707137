// Section buffer between the weight stream and the parser
//
// Eight 256 x 64 memories form a FIFO of 256 rows of 512 bits. Beat k of a
// row goes straight into memory k, every section starts on a new row, and a
// small table keeps the end row, the last valid byte, the tkeep check and
// the COMP setting of each complete section, as it stood when the section's
// first beat was accepted at the port. The parser reads a section one
// 64-bit word at a time and frees its rows when it is done. A section longer
// than the buffer is dropped through its tlast and its rows are given back.
module sect_buf (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire [63:0] bfw_tdata,
    input  wire [7:0]  bfw_tkeep,
    input  wire        bfw_tlast,
    input  wire        bfw_tvalid,
    output reg         bfw_tready,

    input  wire        config_valid,
    input  wire [5:0]  config_comp,

    output wire        section_ready,
    output wire        section_discard,
    output wire        section_keep_bad,
    output wire [5:0]  section_comp,
    output wire [13:0] section_last_byte,
    input  wire        section_fetch,
    input  wire        section_done,

    output reg         word_valid,
    output reg  [63:0] word_data,
    input  wire        word_take,

    output wire        sync_wait,
    output wire        loading
);

    // Beats land in three entries next to the pins. The entry under the
    // write index is loaded every cycle and only counts when a beat was
    // accepted, and tready is dropped early enough that the FIFO never fills
    // all three, so that entry is always free.
    reg [63:0] entry_data [0:2];
    reg [7:0]  entry_keep [0:2];
    reg        entry_last [0:2];
    reg [5:0]  entry_comp [0:2];
    reg [1:0]  entry_write;
    reg [1:0]  entry_read;
    reg [1:0]  entry_count;

    always @(posedge clk) begin
        entry_data[entry_write] <= bfw_tdata;
        entry_keep[entry_write] <= bfw_tkeep;
        entry_last[entry_write] <= bfw_tlast;
        entry_comp[entry_write] <= config_comp;
    end

    wire [63:0] head_data = entry_read[1] ? entry_data[2] : entry_read[0] ? entry_data[1] : entry_data[0];
    wire [7:0]  head_keep = entry_read[1] ? entry_keep[2] : entry_read[0] ? entry_keep[1] : entry_keep[0];
    wire        head_last = entry_read[1] ? entry_last[2] : entry_read[0] ? entry_last[1] : entry_last[0];
    wire [5:0]  head_comp = entry_read[1] ? entry_comp[2] : entry_read[0] ? entry_comp[1] : entry_comp[0];

    // writer state
    reg        sync_drop;
    reg        oversize_drop;
    reg [8:0]  write_row;
    reg [2:0]  write_word;
    reg [11:0] section_beats;
    reg        keep_error;
    reg [8:0]  start_row;
    reg [5:0]  start_comp;
    reg [8:0]  free_row;

    reg [7:0]  table_end_row [0:3];
    reg [5:0]  table_last_byte [0:3];
    reg        table_keep_bad [0:3];
    reg        table_discard [0:3];
    reg [5:0]  table_comp [0:3];
    reg [2:0]  table_write;
    reg [2:0]  table_read;

    wire [2:0] table_used = table_write - table_read;
    wire       table_full = table_used[2];
    wire       dropping = sync_drop | oversize_drop;
    wire       oversize = section_beats[11];
    wire       row_open = (write_row ^ free_row) != 9'h100;

    wire take = (entry_count != 2'd0) & (dropping | (~table_full & (oversize | row_open)));
    wire store = take & ~dropping & ~oversize;
    wire finish = take & ~dropping & (oversize | head_last);

    // tkeep rules: all ones before the last beat, 2^n - 1 on it
    wire       keep_ones = head_keep == 8'hFF;
    wire       keep_packed = head_keep[0] & ((head_keep[7:1] & ~head_keep[6:0]) == 7'd0);
    wire       beat_keep_bad = head_last ? ~keep_packed : ~keep_ones;
    wire [2:0] last_index;

    assign last_index[2] = head_keep[4];
    assign last_index[1] = head_keep[6] | (head_keep[2] & ~head_keep[4]);
    assign last_index[0] = head_keep[7] | (head_keep[5] & ~head_keep[6]) |
                           (head_keep[3] & ~head_keep[4]) | (head_keep[1] & ~head_keep[2]);

    // entry FIFO and tready
    wire       push = bfw_tvalid & bfw_tready;
    wire [1:0] entry_count_next = entry_count + {1'b0, push} - {1'b0, take};

    always @(posedge clk) begin
        if (!reset_n) begin
            entry_write <= 2'd0;
            entry_read <= 2'd0;
            entry_count <= 2'd0;
            bfw_tready <= 1'b0;
        end else begin
            if (push)
                entry_write <= (entry_write == 2'd2) ? 2'd0 : entry_write + 2'd1;
            if (take)
                entry_read <= (entry_read == 2'd2) ? 2'd0 : entry_read + 2'd1;
            entry_count <= entry_count_next;
            bfw_tready <= config_valid & ~entry_count_next[1];
        end
    end

    // row writer
    always @(posedge clk) begin
        if (!reset_n) begin
            sync_drop <= 1'b1;
            oversize_drop <= 1'b0;
            write_row <= 9'd0;
            write_word <= 3'd0;
            section_beats <= 12'd0;
            keep_error <= 1'b0;
        end else if (take) begin
            if (dropping) begin
                if (head_last) begin
                    sync_drop <= 1'b0;
                    oversize_drop <= 1'b0;
                end
            end else if (oversize) begin
                write_row <= start_row;
                write_word <= 3'd0;
                section_beats <= 12'd0;
                keep_error <= 1'b0;
                oversize_drop <= ~head_last;
            end else if (head_last) begin
                write_row <= write_row + 9'd1;
                write_word <= 3'd0;
                section_beats <= 12'd0;
                keep_error <= 1'b0;
            end else begin
                write_row <= write_row + {8'd0, write_word == 3'd7};
                write_word <= write_word + 3'd1;
                section_beats <= section_beats + 12'd1;
                keep_error <= keep_error | beat_keep_bad;
            end
        end
    end

    wire first_beat = section_beats == 12'd0;

    always @(posedge clk) begin
        if (store & first_beat) begin
            start_row <= write_row;
            start_comp <= head_comp;
        end
    end

    // section table
    always @(posedge clk) begin
        if (finish) begin
            table_end_row[table_write[1:0]] <= write_row[7:0];
            table_last_byte[table_write[1:0]] <= {write_word, last_index};
            table_keep_bad[table_write[1:0]] <= keep_error | beat_keep_bad;
            table_discard[table_write[1:0]] <= oversize;
            table_comp[table_write[1:0]] <= first_beat ? head_comp : start_comp;
        end
    end

    wire [7:0] head_end_row = table_end_row[table_read[1:0]];
    wire [5:0] head_last_byte = table_last_byte[table_read[1:0]];
    wire [7:0] section_span = head_end_row - free_row[7:0];
    wire       free_wrap = (head_end_row < free_row[7:0]) | (head_end_row == 8'hFF);

    assign section_ready = table_used != 3'd0;
    assign section_discard = table_discard[table_read[1:0]];
    assign section_keep_bad = table_keep_bad[table_read[1:0]];
    assign section_comp = table_comp[table_read[1:0]];
    assign section_last_byte = {section_span, head_last_byte};

    always @(posedge clk) begin
        if (!reset_n) begin
            table_write <= 3'd0;
            table_read <= 3'd0;
            free_row <= 9'd0;
        end else begin
            if (finish)
                table_write <= table_write + 3'd1;
            if (section_done)
                table_read <= table_read + 3'd1;
            if (section_done & ~section_discard)
                free_row <= {free_row[8] ^ free_wrap, head_end_row + 8'd1};
        end
    end

    // memory write port
    reg        write_enable;
    reg [7:0]  write_address;
    reg [2:0]  write_bank;
    reg [63:0] write_data;
    wire       write_clk;

    clock_gate u_write_gate (
        .clk     (clk),
        .en      (store),
        .test_en (scan_en),
        .gclk    (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= head_data;
        write_address <= write_row[7:0];
        write_bank <= write_word;
    end

    always @(posedge clk) begin
        if (!reset_n)
            write_enable <= 1'b0;
        else
            write_enable <= store;
    end

    // word fetch for the parser
    reg       fetch_active;
    reg [7:0] fetch_row;
    reg [2:0] fetch_word;
    reg       read_pending;
    reg [2:0] read_bank;

    wire fetch_last = (fetch_row == head_end_row) & (fetch_word == head_last_byte[5:3]);
    wire read_go = fetch_active & ~word_valid & ~read_pending &
                   ~(write_enable & (write_bank == fetch_word));

    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_active <= 1'b0;
            read_pending <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_pending <= read_go & ~section_done;
            if (section_done)
                fetch_active <= 1'b0;
            else if (section_fetch)
                fetch_active <= 1'b1;
            else if (read_go & fetch_last)
                fetch_active <= 1'b0;
            if (section_done)
                word_valid <= 1'b0;
            else if (read_pending)
                word_valid <= 1'b1;
            else if (word_take)
                word_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (section_fetch) begin
            fetch_row <= free_row[7:0];
            fetch_word <= 3'd0;
        end else if (read_go) begin
            fetch_row <= fetch_row + {7'd0, fetch_word == 3'd7};
            fetch_word <= fetch_word + 3'd1;
        end
        read_bank <= fetch_word;
    end

    // memories, each clocked only in its access cycles
    wire [63:0] bank_data [0:7];

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire write_here = write_enable & (write_bank == bank);
            wire access = write_here | (read_go & (fetch_word == bank));
            wire bank_clk;

            clock_gate u_gate (
                .clk     (clk),
                .en      (access),
                .test_en (scan_en),
                .gclk    (bank_clk)
            );

            sram_256x64 u_sram (
                .clk   (bank_clk),
                .ce    (access),
                .we    (write_here),
                .addr  (write_here ? write_address : fetch_row),
                .wdata (write_data),
                .rdata (bank_data[bank])
            );
        end
    endgenerate

    wire word_clk;

    clock_gate u_word_gate (
        .clk     (clk),
        .en      (read_pending),
        .test_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge word_clk) begin
        word_data <= bank_data[read_bank];
    end

    assign sync_wait = sync_drop;
    assign loading = ~first_beat | oversize_drop | section_ready;

endmodule
