module mf_bank #(parameter HOT_DEPTH = 8, parameter WB_DEPTH = 56) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         req_valid,
    input  wire [8:0]   req_bucket,
    input  wire [15:0]  req_tag,
    input  wire [15:0]  req_base,
    input  wire [7:0]   req_lanes,
    output wire         req_credit,
    output wire         rsp_valid,
    output wire [63:0]  rsp_position,
    output wire [3:0]   rsp_match,
    input  wire         cfg_cache_enable,
    input  wire         cfg_flush,
    output wire         cfg_idle,
    input  wire [2:0]   cnt_select,
    output wire [31:0]  cnt_value,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

// boundary capture
reg reset_n;
reg cache_enable;
reg flushing;

wire flush_done;

always @(posedge clk)
    reset_n <= rst_n;

// the pulse sets the flush state on the edge that samples it
always @(posedge clk) begin
    if (!reset_n) begin
        cache_enable <= 1'b1;
        flushing <= 1'b0;
    end else begin
        cache_enable <= cfg_cache_enable;
        flushing <= cfg_flush | (flushing & ~flush_done);
    end
end

// input queue
wire        head_valid;
wire [8:0]  head_bucket;
wire [15:0] head_tag;
wire [15:0] head_base;
wire [7:0]  head_lanes;
wire        head_go;

mf_bank_queue u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(req_valid),
    .push_bucket(req_bucket),
    .push_tag(req_tag),
    .push_base(req_base),
    .push_lanes(req_lanes),
    .pop(head_go),
    .head_valid(head_valid),
    .head_bucket(head_bucket),
    .head_tag(head_tag),
    .head_base(head_base),
    .head_lanes(head_lanes),
    .credit(req_credit)
);

// sram clear after reset
wire       clear_active;
wire [7:0] clear_row;

mf_bank_clear u_clear (
    .clk(clk),
    .reset_n(reset_n),
    .active(clear_active),
    .row(clear_row)
);

// update stage registers
reg                 update_valid;
reg [8:0]           update_bucket;
reg [15:0]          update_tag;
reg [HOT_DEPTH-1:0] update_entry;
reg [WB_DEPTH-1:0]  update_slot;
reg [1:0]           update_from_sram;
reg [127:0]         update_row;

wire head_same_as_update = update_valid & (head_bucket == update_bucket);

// hot cache
wire [HOT_DEPTH-1:0] cache_hit;
wire [HOT_DEPTH-1:0] free_entry;
wire                 any_free;
wire [HOT_DEPTH-1:0] victim_entry;
wire                 victim_in_other_macro;
wire                 flush_step;
wire                 cache_any_valid;
wire [8:0]           evict_bucket;
wire [127:0]         evict_row;
wire [127:0]         cache_row;
wire [127:0]         new_row;

mf_bank_cache #(.DEPTH(HOT_DEPTH)) u_cache (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_bucket(head_bucket),
    .head_same_as_update(head_same_as_update),
    .update_entry(update_entry),
    .hit(cache_hit),
    .free_entry(free_entry),
    .any_free(any_free),
    .victim_entry(victim_entry),
    .victim_in_other_macro(victim_in_other_macro),
    .flushing(flushing),
    .flush_step(flush_step),
    .any_valid(cache_any_valid),
    .evict_bucket(evict_bucket),
    .evict_row(evict_row),
    .row_select(cache_hit),
    .row(cache_row),
    .write_bucket(update_bucket),
    .write_row(new_row)
);

// writeback queue
wire [WB_DEPTH-1:0] slot_hit;
wire                wb_full_after_update;
wire                wb_any_valid;
wire                spill;
wire                spill_capture;
wire                hold;
wire                drain_prefer_high;
wire                drain_ready;
wire                drain_high;
wire                drain;
wire [7:0]          drain_address;
wire [127:0]        drain_row;
wire [127:0]        slot_row;

mf_bank_writeback #(.DEPTH(WB_DEPTH)) u_writeback (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .cache_enable(cache_enable),
    .head_valid(head_valid),
    .head_held(hold),
    .head_bucket(head_bucket),
    .head_same_as_update(head_same_as_update),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .hit(slot_hit),
    .full_after_update(wb_full_after_update),
    .any_valid(wb_any_valid),
    .spill(spill),
    .spill_bucket(evict_bucket),
    .spill_row(evict_row),
    .spill_capture(spill_capture),
    .prefer_high(drain_prefer_high),
    .drain_ready(drain_ready),
    .drain_high(drain_high),
    .drain(drain),
    .drain_address(drain_address),
    .drain_row(drain_row),
    .row(slot_row),
    .write_bucket(update_bucket),
    .write_row(new_row)
);

// lookup decisions
wire any_cache_hit = |cache_hit;
wire any_slot_hit = |slot_hit;
wire cache_miss = cache_enable & ~any_cache_hit;
wire evicts = cache_miss & ~any_free;
wire spill_needed = evicts & ~victim_in_other_macro;
wire slot_needed = cache_enable ? spill_needed : ~any_slot_hit;
assign hold = clear_active | flushing | (slot_needed & wb_full_after_update);
wire sram_miss = ~any_cache_hit & ~any_slot_hit;
wire read = head_go & sram_miss;

// with a victim in the other macro no spill is needed, so only the clear or a flush holds the head;
// writing head_go out this way keeps the writeback compare off the macro write enables
wire victim_write = head_valid & ~clear_active & ~flushing & evicts & victim_in_other_macro;

// a victim write is possible when the cache is full and holds a victim in the
// other macro; only the cache compare decides whether it happens, so this bit,
// which does not wait for any compare, steers the write data and the drain
wire victim_possible = head_valid & ~clear_active & ~flushing & cache_enable & ~any_free & victim_in_other_macro;

wire [HOT_DEPTH-1:0] head_entry = any_cache_hit ? cache_hit : (any_free ? free_entry : victim_entry);

assign head_go = head_valid & ~hold;
assign spill = head_go & spill_needed;

// the drain candidate lies in the macro that stays idle where it can: the
// head's own macro when a victim write may take the other one (the head may
// then hit the queue or the cache and read nothing), else the other macro
assign drain_prefer_high = victim_possible ? head_bucket[8] : ~head_bucket[8];

// the writeback queue captures the victim whenever the head could spill, and
// keeps it only if the head spills
assign spill_capture = head_valid & cache_enable & ~any_free & ~victim_in_other_macro;

// flush, one entry per cycle while the update stage is empty
assign flush_step = flushing & ~update_valid;
assign flush_done = flush_step & ~cache_any_valid;

wire flush_write = flush_step & cache_any_valid;

// macro ports: at most one access each, and at most one drain per cycle
wire [1:0] read_macro = {read & head_bucket[8], read & ~head_bucket[8]};
wire [1:0] victim_macro = {victim_write & ~head_bucket[8], victim_write & head_bucket[8]};
wire [1:0] flush_macro = {flush_write & evict_bucket[8], flush_write & ~evict_bucket[8]};
wire [1:0] evict_macro = victim_macro | flush_macro;
wire [1:0] macro_busy = read_macro | evict_macro | {2{clear_active}};

// write data: the eviction's row in a macro that a victim write may take or
// that a flush writes, zeros in the clear, else the drain candidate. The data
// is used only where sram_write is set, and neither its select nor the drain
// candidate waits for a compare; the compares drive the write enables only. A
// macro whose data is the eviction's row takes no drain, even when the head
// then hits the cache and the victim stays.
wire [1:0] victim_data = {victim_possible & ~head_bucket[8], victim_possible & head_bucket[8]};
wire [1:0] evict_data = victim_data | flush_macro;
wire [1:0] drain_blocked = macro_busy | evict_data;

assign drain = drain_ready & ~(drain_high ? drain_blocked[1] : drain_blocked[0]);

wire [1:0]   drain_macro = {drain & drain_high, drain & ~drain_high};
wire [1:0]   sram_write = evict_macro | drain_macro | {2{clear_active}};
wire [1:0]   sram_enable = read_macro | sram_write;
wire [127:0] sram_low_data;
wire [127:0] sram_high_data;
wire [127:0] drain_or_clear = {128{~clear_active}} & drain_row;

wire [7:0] low_write_address = evict_macro[0] ? evict_bucket[7:0] : drain_address;
wire [7:0] high_write_address = evict_macro[1] ? evict_bucket[7:0] : drain_address;
wire [7:0] low_address = clear_active ? clear_row : (read_macro[0] ? head_bucket[7:0] : low_write_address);
wire [7:0] high_address = clear_active ? clear_row : (read_macro[1] ? head_bucket[7:0] : high_write_address);

mf_sram u_sram_low (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(low_address),
    .write_data(evict_data[0] ? evict_row : drain_or_clear),
    .read_data(sram_low_data)
);

mf_sram u_sram_high (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(high_address),
    .write_data(evict_data[1] ? evict_row : drain_or_clear),
    .read_data(sram_high_data)
);

// lookup into update, sampled at edge 5
always @(posedge clk) begin
    if (!reset_n) begin
        update_valid <= 1'b0;
        update_entry <= {HOT_DEPTH{1'b0}};
        update_slot <= {WB_DEPTH{1'b0}};
    end else begin
        update_valid <= head_go;
        update_entry <= {HOT_DEPTH{head_go & cache_enable}} & head_entry;
        update_slot <= {WB_DEPTH{head_go}} & slot_hit;
    end
end

// The row of a cache or writeback hit is read at lookup, since no write of
// edge 5 reaches a hit entry other than the one that U writes; a head on U's
// bucket takes U's updated row instead. The update's one-cycle loop then
// runs from this register, and the hit entries' selects stay out of it.
always @(posedge clk) begin
    update_bucket <= head_bucket;
    update_tag <= head_tag;
    update_from_sram <= {sram_miss & head_bucket[8], sram_miss & ~head_bucket[8]};
    update_row <= head_same_as_update ? new_row : (cache_row | slot_row);
end

wire [63:0] new_position;
wire [3:0]  take_new;
wire [3:0]  shift;

mf_bank_lanes u_lanes (
    .clk(clk),
    .base(head_base),
    .lanes(head_lanes),
    .new_position(new_position),
    .take_new(take_new),
    .shift(shift)
);

// update: row select, compare and insert, sampled at edge 6
wire [127:0] sram_row = ({128{update_from_sram[0]}} & sram_low_data) | ({128{update_from_sram[1]}} & sram_high_data);
wire [127:0] row = update_row | sram_row;

mf_bank_insert u_insert (
    .clk(clk),
    .reset_n(reset_n),
    .update_valid(update_valid),
    .tag(update_tag),
    .row(row),
    .new_position(new_position),
    .take_new(take_new),
    .shift(shift),
    .new_row(new_row),
    .rsp_valid(rsp_valid),
    .rsp_position(rsp_position),
    .rsp_match(rsp_match)
);

// idle
reg idle;

always @(posedge clk) begin
    if (!reset_n)
        idle <= 1'b0;
    else
        idle <= ~head_valid & ~update_valid & ~wb_any_valid & ~flushing & ~clear_active;
end

assign cfg_idle = idle;

// counter events, in cnt_select order
wire [7:0] events;

assign events[0] = head_go;
assign events[1] = head_go & any_cache_hit;
assign events[2] = head_go & any_slot_hit;
assign events[3] = read;
assign events[4] = read & victim_write;
assign events[5] = drain;
assign events[6] = head_valid & ~head_go;
assign events[7] = flush_done;

mf_bank_counters u_counters (
    .clk(clk),
    .reset_n(reset_n),
    .events(events),
    .select(cnt_select),
    .value(cnt_value)
);

assign scan_out = 2'b00;

endmodule
