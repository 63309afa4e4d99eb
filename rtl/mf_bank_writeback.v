module mf_bank_writeback #(parameter DEPTH = 32) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire             cache_enable,
    input  wire             head_valid,
    input  wire             head_held,
    input  wire [8:0]       head_bucket,
    input  wire             head_same_as_update,
    input  wire             update_valid,
    input  wire [DEPTH-1:0] update_slot,
    output wire [DEPTH-1:0] hit,
    output wire             full_after_update,
    output wire             any_valid,
    input  wire             spill,
    input  wire [8:0]       spill_bucket,
    input  wire [127:0]     spill_row,
    input  wire             spill_capture,
    input  wire             prefer_high,
    output wire             drain_ready,
    output wire             drain_high,
    input  wire             drain,
    output wire [7:0]       drain_address,
    output wire [127:0]     drain_row,
    output wire [127:0]     row,
    input  wire [8:0]       write_bucket,
    input  wire [127:0]     write_row
);

reg  [DEPTH-1:0]     valid;
wire [DEPTH*128-1:0] data;
wire [DEPTH*136-1:0] drain_data;
wire [DEPTH-1:0]     raw_hit;
wire [DEPTH-1:0]     in_high;
wire [DEPTH-1:0]     free_slot;

mf_bank_first #(.WIDTH(DEPTH)) u_free (
    .request(~valid),
    .first(free_slot),
    .any()
);

// edge-6 effects of the update: a take with the cache on, a merge or a new entry with it off
wire             update_from_slot = |update_slot;
wire             update_writes = update_valid & ~cache_enable;
wire             update_adds = update_writes & ~update_from_slot;
wire [DEPTH-1:0] update_take = {DEPTH{cache_enable}} & update_slot;
wire [DEPTH-1:0] update_write = ({DEPTH{update_writes}} & update_slot) | ({DEPTH{update_adds}} & free_slot);
// a spill's row is captured into the lowest free entry in every cycle in which
// the head could spill, so the entries' clock gates do not wait for the head's
// decision; the entry becomes valid only if the head spills
wire [DEPTH-1:0] spill_write = {DEPTH{spill}} & free_slot;
wire [DEPTH-1:0] entry_write = ({DEPTH{spill_capture}} & free_slot) | update_write;

// entries
genvar w;
generate
    for (w = 0; w < DEPTH; w = w + 1) begin : g_entry
        wire        entry_clk;
        reg [8:0]   entry_bucket;
        reg [127:0] entry_row;

        mf_clock_gate u_gate (
            .clk(clk),
            .enable(entry_write[w]),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        // a spill only happens with the cache on, an update write only with it off
        always @(posedge entry_clk) begin
            entry_bucket <= cache_enable ? spill_bucket : write_bucket;
            entry_row <= cache_enable ? spill_row : write_row;
        end

        assign data[128*w +: 128] = entry_row;
        assign drain_data[136*w +: 136] = {entry_bucket[7:0], entry_row};
        assign raw_hit[w] = valid[w] & (entry_bucket == head_bucket);
        assign in_high[w] = entry_bucket[8];
    end
endgenerate

// lookup: corrected for the update's take or write at this edge
assign hit = (update_write & {DEPTH{head_same_as_update}}) | (raw_hit & ~update_take & ~update_write);

// no free entry left once the update has taken its new one
assign full_after_update = ~|(~valid & ~({DEPTH{update_adds}} & free_slot));
assign any_valid = |valid;

// drain candidate: the lowest valid entry other than the update's, of the
// preferred macro where it has one, else of the other; it is ready unless it
// holds the bucket of a head that advances. A held head never blocks the drain,
// so a full queue always frees an entry, and the head reads its macro after
// the drain. The candidate does not wait for the head's compare, so neither
// does the row that it puts on the macros' write data; only the ready bit does.
wire [DEPTH-1:0] eligible = valid & ~update_slot;
wire [DEPTH-1:0] head_slot = {DEPTH{head_valid & ~head_held}} & raw_hit;
wire [DEPTH-1:0] low_slot;
wire [DEPTH-1:0] high_slot;
wire             low_any;
wire             high_any;

mf_bank_first #(.WIDTH(DEPTH)) u_low_candidate (
    .request(eligible & ~in_high),
    .first(low_slot),
    .any(low_any)
);

mf_bank_first #(.WIDTH(DEPTH)) u_high_candidate (
    .request(eligible & in_high),
    .first(high_slot),
    .any(high_any)
);

assign drain_high = prefer_high ? high_any : ~low_any;

wire [DEPTH-1:0] drain_slot = drain_high ? high_slot : low_slot;

assign drain_ready = (low_any | high_any) & ~|(drain_slot & head_slot);

mf_bank_select #(.ENTRIES(DEPTH), .WIDTH(136)) u_drain_read (
    .select(drain_slot),
    .data(drain_data),
    .out({drain_address, drain_row})
);

wire [DEPTH-1:0] drained = {DEPTH{drain}} & drain_slot;

always @(posedge clk) begin
    if (!reset_n)
        valid <= {DEPTH{1'b0}};
    else
        valid <= (valid & ~drained & ~update_take) | spill_write | update_write;
end

// lookup read port: the row of the head's hit
mf_bank_select #(.ENTRIES(DEPTH), .WIDTH(128)) u_update_read (
    .select(hit),
    .data(data),
    .out(row)
);

endmodule
