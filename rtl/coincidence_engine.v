// Three-way candidate table of one channel with its read, compare, merge and sweep pipeline.
module coincidence_engine #(
    parameter CHANNEL = 0
) (
    input              clk,
    input              channel_clk,        // ahead of the channel's reset gate
    input              rst_n,
    input              scan_en,

    // REQUEST
    input              req_valid,
    input              req_table,          // position valid, the table takes part
    input              req_candidate,
    input              req_direct,
    input      [14:0]  req_amplitude,
    input      [15:0]  req_track,
    input      [8:0]   req_set,
    input      [6:0]   req_fine,

    // CONFIGURATION
    input      [6:0]   cfg_angle_window,
    input      [3:0]   cfg_track_window,
    input      [20:0]  cfg_report,

    // BANKS
    output     [2:0]   bank_men,
    output     [2:0]   bank_wen,
    output             bank_ren,
    output     [8:0]   bank_addr,
    output     [191:0] bank_din,           // way w at [64*w+63:64*w]
    input      [191:0] bank_dout,

    // RESULTS
    output             sweep_busy,
    output reg         rec_valid,
    output reg [63:0]  rec_data,
    output reg         ev_evict
);

    localparam [1:0] CHANNEL_ID = CHANNEL;

    // SWEEP
    reg       sweep_run;
    reg       sweep_done;
    reg [8:0] sweep_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_run  <= 1'b0;
            sweep_done <= 1'b0;
            sweep_addr <= 9'd0;
        end else if (!sweep_done) begin
            if (!sweep_run) begin
                sweep_run <= 1'b1;
            end else begin
                sweep_addr <= sweep_addr + 9'd1;
                if (sweep_addr == 9'd511) begin
                    sweep_run  <= 1'b0;
                    sweep_done <= 1'b1;
                end
            end
        end
    end

    assign sweep_busy = !sweep_done;

    // READ STAGE
    // Request fields are held until the next request, at least two cycles later,
    // so the compare stage reads them from here.
    reg        read_valid;
    reg        read_table;
    reg        read_candidate;
    reg        read_direct;
    reg [14:0] read_amplitude;
    reg [15:0] read_track;
    reg [8:0]  read_set;
    reg [6:0]  read_fine;
    wire       read_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= req_valid;
        end
    end

    clock_gate u_read_gate (
        .clk         (channel_clk),
        .enable      (req_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_table     <= 1'b0;
            read_candidate <= 1'b0;
            read_direct    <= 1'b0;
            read_amplitude <= 15'd0;
            read_track     <= 16'd0;
            read_set       <= 9'd0;
            read_fine      <= 7'd0;
        end else begin
            read_table     <= req_table & sweep_done;
            read_candidate <= req_candidate;
            read_direct    <= req_direct;
            read_amplitude <= req_amplitude;
            read_track     <= req_track;
            read_set       <= req_set;
            read_fine      <= req_fine;
        end
    end

    // READ DATA REGISTER
    // The banks' clock-to-output leaves too little of the cycle for logic, so
    // this register takes the bank outputs as they are. Its clock runs only at the
    // end of the cycle after a request, when the outputs hold that request's read.
    reg [191:0] read_data;
    reg         compare_valid;
    wire        read_data_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= read_valid;
        end
    end

    clock_gate u_read_data_gate (
        .clk         (channel_clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 192'd0;
        end else begin
            read_data <= bank_dout;
        end
    end

    // FORWARD REGISTER
    reg         forward_valid;
    reg [8:0]   forward_set;
    reg [191:0] forward_entry;
    reg         forward_match;

    // COMPARE STAGE
    wire [191:0] current = forward_match ? forward_entry : read_data;

    wire [2:0]   live;
    wire [2:0]   hit;
    wire [2:0]   same_track;
    wire [2:0]   raise;
    wire [11:0]  age_low;
    wire [65:0]  sum_peak;

    genvar way;
    generate
        for (way = 0; way < 3; way = way + 1) begin : g_compare
            wire        entry_valid = current[64*way+63];
            wire [6:0]  entry_fine = current[64*way+62:64*way+56];
            wire [15:0] entry_track = current[64*way+55:64*way+40];
            wire [14:0] entry_peak = current[64*way+35:64*way+21];
            wire [20:0] entry_sum = current[64*way+20:64*way];

            wire [15:0] age = read_track - entry_track;
            wire [7:0]  fine_difference = {1'b0, read_fine} - {1'b0, entry_fine};
            wire [6:0]  fine_distance = fine_difference[7] ? (7'd0 - fine_difference[6:0]) : fine_difference[6:0];

            assign live[way] = entry_valid && (age[15:4] == 12'd0) && (age[3:0] <= cfg_track_window);
            assign hit[way] = live[way] && (fine_distance <= cfg_angle_window);
            assign same_track[way] = (entry_track == read_track);
            assign raise[way] = (read_amplitude > entry_peak);
            assign age_low[4*way+3:4*way] = age[3:0];

            // Carry select on the upper six bits keeps the ripple after the
            // forwarding mux to 15 bits.
            wire [15:0] low_sum = {1'b0, entry_sum[14:0]} + {1'b0, entry_peak};
            wire [6:0]  high_step = {1'b0, entry_sum[20:15]} + 7'd1;
            wire [6:0]  high_sum = low_sum[15] ? high_step : {1'b0, entry_sum[20:15]};

            assign sum_peak[22*way+21:22*way] = {high_sum, low_sum[14:0]};
        end
    endgenerate

    // Lowest hit way, lowest free way, else the oldest. Ages are compared on their
    // low four bits only, which is exact because the oldest way matters only when
    // every way is live, and a live age is at most 15.
    wire [2:0] first_hit;
    wire [2:0] first_free;
    wire [2:0] oldest;
    wire [2:0] allocate_way;
    wire       any_hit = |hit;
    wire       any_free = ~&live;

    assign first_hit[0] = hit[0];
    assign first_hit[1] = hit[1] && !hit[0];
    assign first_hit[2] = hit[2] && !hit[1] && !hit[0];

    assign first_free[0] = !live[0];
    assign first_free[1] = !live[1] && live[0];
    assign first_free[2] = !live[2] && live[1] && live[0];

    assign oldest[0] = (age_low[3:0] >= age_low[7:4]) && (age_low[3:0] >= age_low[11:8]);
    assign oldest[1] = !oldest[0] && (age_low[7:4] >= age_low[11:8]);
    assign oldest[2] = !oldest[0] && !oldest[1];

    assign allocate_way = any_free ? first_free : oldest;

    // Hit way selection
    wire [6:0]  hit_fine = ({7{first_hit[0]}} & current[62:56])
                         | ({7{first_hit[1]}} & current[126:120])
                         | ({7{first_hit[2]}} & current[190:184]);
    wire [39:0] hit_fields = ({40{first_hit[0]}} & current[39:0])
                           | ({40{first_hit[1]}} & current[103:64])
                           | ({40{first_hit[2]}} & current[167:128]);
    wire [21:0] hit_sum_peak = ({22{first_hit[0]}} & sum_peak[21:0])
                             | ({22{first_hit[1]}} & sum_peak[43:22])
                             | ({22{first_hit[2]}} & sum_peak[65:44]);
    wire        hit_same = |(first_hit & same_track);
    wire        hit_raise = |(first_hit & raise);

    wire [2:0]  expired;

    assign expired[0] = current[63] && !live[0];
    assign expired[1] = current[127] && !live[1];
    assign expired[2] = current[191] && !live[2];

    // MERGE STAGE REGISTERS
    // These are clocked on compare_valid and used only in the cycle after it.
    reg         merge_valid;
    reg         merge_table;
    reg         merge_candidate;
    reg         merge_direct;
    reg [14:0]  merge_amplitude;
    reg [15:0]  merge_track;
    reg [8:0]   merge_set;
    reg [6:0]   merge_fine;
    reg [191:0] merge_entry;
    reg [2:0]   merge_hit;
    reg         merge_any_hit;
    reg [2:0]   merge_allocate;
    reg         merge_full;
    reg [2:0]   merge_expired;
    reg [6:0]   merge_hit_fine;
    reg [3:0]   merge_hit_hits;
    reg [14:0]  merge_hit_peak;
    reg [20:0]  merge_hit_sum;
    reg [21:0]  merge_hit_sum_peak;
    reg         merge_same;
    reg         merge_raise;
    wire        merge_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= compare_valid;
        end
    end

    clock_gate u_merge_gate (
        .clk         (channel_clk),
        .enable      (compare_valid),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_table        <= 1'b0;
            merge_candidate    <= 1'b0;
            merge_direct       <= 1'b0;
            merge_amplitude    <= 15'd0;
            merge_track        <= 16'd0;
            merge_set          <= 9'd0;
            merge_fine         <= 7'd0;
            merge_entry        <= 192'd0;
            merge_hit          <= 3'd0;
            merge_any_hit      <= 1'b0;
            merge_allocate     <= 3'd0;
            merge_full         <= 1'b0;
            merge_expired      <= 3'd0;
            merge_hit_fine     <= 7'd0;
            merge_hit_hits     <= 4'd0;
            merge_hit_peak     <= 15'd0;
            merge_hit_sum      <= 21'd0;
            merge_hit_sum_peak <= 22'd0;
            merge_same         <= 1'b0;
            merge_raise        <= 1'b0;
        end else begin
            merge_table        <= read_table;
            merge_candidate    <= read_candidate;
            merge_direct       <= read_direct;
            merge_amplitude    <= read_amplitude;
            merge_track        <= read_track;
            merge_set          <= read_set;
            merge_fine         <= read_fine;
            merge_entry        <= current;
            merge_hit          <= first_hit;
            merge_any_hit      <= any_hit;
            merge_allocate     <= allocate_way;
            merge_full         <= !any_free;
            merge_expired      <= expired;
            merge_hit_fine     <= hit_fine;
            merge_hit_hits     <= hit_fields[39:36];
            merge_hit_peak     <= hit_fields[35:21];
            merge_hit_sum      <= hit_fields[20:0];
            merge_hit_sum_peak <= hit_sum_peak;
            merge_same         <= hit_same;
            merge_raise        <= hit_raise;
        end
    end

    // MERGE STAGE
    wire        write_slot = merge_valid && merge_table;
    wire        merge_update = merge_candidate && merge_any_hit;
    wire        merge_new = merge_candidate && !merge_any_hit;

    wire [20:0] carried_sum = merge_hit_sum_peak[21] ? 21'h1FFFFF : merge_hit_sum_peak[20:0];
    wire [20:0] new_sum = merge_same ? merge_hit_sum : carried_sum;
    wire [14:0] new_peak = (merge_same && !merge_raise) ? merge_hit_peak : merge_amplitude;
    wire [3:0]  next_hits = (merge_hit_hits == 4'd15) ? 4'd15 : (merge_hit_hits + 4'd1);
    wire [3:0]  new_hits = merge_same ? merge_hit_hits : next_hits;
    wire [15:0] total_low = {1'b0, new_sum[14:0]} + {1'b0, new_peak};
    wire [6:0]  total_step = {1'b0, new_sum[20:15]} + 7'd1;
    wire [6:0]  total_high = total_low[15] ? total_step : {1'b0, new_sum[20:15]};
    wire [21:0] total = {total_high, total_low[14:0]};
    wire        confirm = merge_update && (new_hits >= 4'd2) && (total >= {1'b0, cfg_report});

    // A confirmed entry is cleared through its valid bit alone, so the report
    // decision reaches only bit 63 of the write data.
    wire [63:0] merged_entry = {!confirm, merge_hit_fine, merge_track, new_hits, new_peak, new_sum};
    wire [63:0] fresh_entry = {1'b1, merge_fine, merge_track, 4'd1, merge_amplitude, 21'd0};

    // A same-track hit that neither raises the peak nor confirms leaves its entry as it
    // was, so its way is not written. The decision is taken from merge registers alone,
    // because the sum of a same-track hit was already formed in the compare stage.
    wire         same_confirm = (merge_hit_hits >= 4'd2) && (merge_hit_sum_peak >= {1'b0, cfg_report});
    wire         unchanged = merge_same && !merge_raise && !same_confirm;

    wire [191:0] post_entry;
    wire [2:0]   way_write;

    generate
        for (way = 0; way < 3; way = way + 1) begin : g_merge
            wire [63:0] entry = merge_entry[64*way+63:64*way];
            wire        update = merge_update && merge_hit[way];
            wire        allocate = merge_new && merge_allocate[way];
            wire        scrub = merge_expired[way];

            assign post_entry[64*way+63:64*way] = update ? merged_entry
                                                : allocate ? fresh_entry
                                                : scrub ? {1'b0, entry[62:0]}
                                                : entry;
            assign way_write[way] = write_slot && ((update && !unchanged) || allocate || scrub);
        end
    endgenerate

    // BANK PORT
    // Reads and writes of consecutive sets fall on alternate cycles, because
    // requests are an even number of cycles apart.
    wire read_slot = req_valid && req_table && sweep_done && !write_slot;

    assign bank_men = {3{sweep_run || read_slot}} | way_write;
    assign bank_wen = {3{sweep_run}} | way_write;
    assign bank_ren = read_slot;
    assign bank_addr = sweep_run ? sweep_addr : (write_slot ? merge_set : req_set);
    assign bank_din = post_entry & {192{!sweep_run}};

    // FORWARD REGISTER UPDATE
    // The set match is decided a cycle early, from the forward register's next
    // contents, so the 192-bit select starts at a flop.
    wire       forward_valid_next = forward_valid || write_slot;
    wire [8:0] forward_set_next = write_slot ? merge_set : forward_set;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_match <= 1'b0;
        end else begin
            forward_match <= forward_valid_next && (forward_set_next == read_set);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_valid <= 1'b0;
        end else if (write_slot) begin
            forward_valid <= 1'b1;
        end
    end

    wire forward_clk;

    clock_gate u_forward_gate (
        .clk         (channel_clk),
        .enable      (write_slot),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
    );

    always @(posedge forward_clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_set   <= 9'd0;
            forward_entry <= 192'd0;
        end else begin
            forward_set   <= merge_set;
            forward_entry <= post_entry;
        end
    end

    // RECORD
    // Record data loads only when a record can follow, so between records it
    // holds the last one instead of whatever the merge registers carry.
    wire record_load = write_slot && (merge_update || merge_direct);
    wire record_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            ev_evict  <= 1'b0;
        end else begin
            rec_valid <= write_slot && (confirm || merge_direct);
            ev_evict  <= write_slot && merge_new && merge_full;
        end
    end

    clock_gate u_record_gate (
        .clk         (channel_clk),
        .enable      (record_load),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_data <= 64'd0;
        end else if (merge_direct) begin
            rec_data <= {2'b01, CHANNEL_ID, 4'd0, merge_track, merge_set, merge_fine, 9'd0, merge_amplitude};
        end else begin
            rec_data <= {2'b00, CHANNEL_ID, new_hits, merge_track, merge_set, merge_fine, 2'd0, total};
        end
    end

endmodule
