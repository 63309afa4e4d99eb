module mf_bank_cache #(parameter DEPTH = 12) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire [8:0]       head_bucket,
    input  wire             head_same_as_update,
    input  wire [DEPTH-1:0] update_entry,
    output wire [DEPTH-1:0] hit,
    output wire [DEPTH-1:0] free_entry,
    output wire             any_free,
    output wire [DEPTH-1:0] victim_entry,
    output wire             victim_in_other_macro,
    input  wire             flushing,
    input  wire             flush_step,
    output wire             any_valid,
    output wire [8:0]       evict_bucket,
    output wire [127:0]     evict_row,
    input  wire [DEPTH-1:0] row_select,
    output wire [127:0]     row,
    input  wire [8:0]       write_bucket,
    input  wire [127:0]     write_row
);

reg  [DEPTH-1:0]       valid;
wire [DEPTH*137-1:0]   data;
wire [DEPTH*128-1:0]   rows;
wire [DEPTH*DEPTH-1:0] older;
wire [DEPTH-1:0]       raw_hit;
wire [DEPTH-1:0]       in_high;

// entries, written only at edge 6 by the update
genvar e;
genvar f;
generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
        wire        entry_clk;
        reg [8:0]   entry_bucket;
        reg [127:0] entry_row;

        mf_clock_gate u_gate (
            .clk(clk),
            .enable(update_entry[e]),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
            entry_bucket <= write_bucket;
            entry_row <= write_row;
        end

        assign data[137*e +: 137] = {entry_bucket, entry_row};
        assign rows[128*e +: 128] = entry_row;
        assign raw_hit[e] = valid[e] & (entry_bucket == head_bucket);
        assign in_high[e] = entry_bucket[8];
    end
endgenerate

// valid bits
wire [DEPTH-1:0] flush_entry;

mf_bank_first #(.WIDTH(DEPTH)) u_flush_entry (
    .request(valid),
    .first(flush_entry),
    .any(any_valid)
);

always @(posedge clk) begin
    if (!reset_n)
        valid <= {DEPTH{1'b0}};
    else
        valid <= (valid & ~({DEPTH{flush_step}} & flush_entry)) | update_entry;
end

// lru order, one bit per pair: set when the lower entry is older
generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_row
        for (f = 0; f < DEPTH; f = f + 1) begin : g_column
            if (e < f) begin : g_pair
                reg lower_older;

                always @(posedge clk) begin
                    if (!reset_n)
                        lower_older <= 1'b0;
                    else if (update_entry[e])
                        lower_older <= 1'b0;
                    else if (update_entry[f])
                        lower_older <= 1'b1;
                end

                assign older[DEPTH*e + f] = lower_older;
                assign older[DEPTH*f + e] = ~lower_older;
            end else if (e == f) begin : g_self
                assign older[DEPTH*e + f] = 1'b1;
            end
        end
    end
endgenerate

// lookup: the update's entry already counts as holding the update's bucket
assign hit = (update_entry & {DEPTH{head_same_as_update}}) | (raw_hit & ~update_entry);

mf_bank_first #(.WIDTH(DEPTH)) u_free_entry (
    .request(~valid & ~update_entry),
    .first(free_entry),
    .any(any_free)
);

// victim: least recently used in the other macro, else any entry for a spill;
// both macros are evaluated ahead, so the head's macro only picks one at the end
wire [DEPTH-1:0] spill_pool = valid & ~update_entry;
wire [DEPTH-1:0] high_pool = spill_pool & in_high;
wire [DEPTH-1:0] low_pool = spill_pool & ~in_high;
wire [DEPTH-1:0] spill_oldest;
wire [DEPTH-1:0] high_oldest;
wire [DEPTH-1:0] low_oldest;

generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_victim
        assign spill_oldest[e] = spill_pool[e] & (&(~spill_pool | older[DEPTH*e +: DEPTH]));
        assign high_oldest[e] = high_pool[e] & (&(~high_pool | older[DEPTH*e +: DEPTH]));
        assign low_oldest[e] = low_pool[e] & (&(~low_pool | older[DEPTH*e +: DEPTH]));
    end
endgenerate

wire             high_victim = |high_pool;
wire             low_victim = |low_pool;
wire [DEPTH-1:0] victim_for_low_head = high_victim ? high_oldest : spill_oldest;
wire [DEPTH-1:0] victim_for_high_head = low_victim ? low_oldest : spill_oldest;

assign victim_in_other_macro = head_bucket[8] ? low_victim : high_victim;
assign victim_entry = head_bucket[8] ? victim_for_high_head : victim_for_low_head;

// read ports: eviction (victim, spill or flush) and the head's hit
mf_bank_select #(.ENTRIES(DEPTH), .WIDTH(137)) u_evict_read (
    .select(flushing ? flush_entry : victim_entry),
    .data(data),
    .out({evict_bucket, evict_row})
);

mf_bank_select #(.ENTRIES(DEPTH), .WIDTH(128)) u_update_read (
    .select(row_select),
    .data(rows),
    .out(row)
);

endmodule
