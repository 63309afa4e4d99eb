// Held cycles of one bank's RTL at one operation per cycle on random buckets.
// Each run resets the bank, waits for the clear, and offers 1,000 requests
// with the cache on, one per cycle while a credit is free, as the top sends
// them. Bank counter 6 then gives the cycles in which the head was held.
// +runs=N and +first=K select the runs; run K draws its buckets from
// $urandom seeded with K. `WB_DEPTH selects the queue's depth.
module bank_hold_rate;

reg        clk = 1'b0;
reg        rst_n = 1'b0;
reg        req_valid = 1'b0;
reg [8:0]  req_bucket = 9'd0;
reg [15:0] req_count = 16'd0;
wire       req_credit;
wire       rsp_valid;
wire       cfg_idle;
wire [63:0] rsp_position;
wire [3:0]  rsp_match;
wire [31:0] cnt_value;
wire [1:0]  scan_out;

always #1 clk = ~clk;

mf_bank #(.WB_DEPTH(`WB_DEPTH)) u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_bucket(req_bucket),
    .req_tag(req_count),
    .req_base(req_count),
    .req_lanes(8'h01),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_position(rsp_position),
    .rsp_match(rsp_match),
    .cfg_cache_enable(1'b1),
    .cfg_flush(1'b0),
    .cfg_idle(cfg_idle),
    .cnt_select(3'd6),
    .cnt_value(cnt_value),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
);

integer runs;
integer first;
integer run;
integer credits;
integer sent;
integer held_runs;
integer held_twice;
integer worst;

initial begin
    if (!$value$plusargs("runs=%d", runs))
        runs = 1000;
    if (!$value$plusargs("first=%d", first))
        first = 0;
    held_runs = 0;
    held_twice = 0;
    worst = 0;
    for (run = first; run < first + runs; run = run + 1) begin
        void'($urandom(run));
        rst_n <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        wait (cfg_idle);
        @(posedge clk);
        credits = 6;
        sent = 0;
        while (sent < 1000) begin
            if (credits > 0) begin
                req_valid <= 1'b1;
                req_bucket <= 9'($urandom % 512);
                req_count <= 16'(sent);
                sent = sent + 1;
                credits = credits - 1;
            end else begin
                req_valid <= 1'b0;
            end
            @(posedge clk);
            if (req_credit)
                credits = credits + 1;
        end
        req_valid <= 1'b0;
        repeat (20) @(posedge clk);
        wait (cfg_idle);
        repeat (4) @(posedge clk);
        if (cnt_value != 0) begin
            $display("RUN %0d HELD %0d", run, cnt_value);
            held_runs = held_runs + 1;
            if (cnt_value >= 2)
                held_twice = held_twice + 1;
            if (cnt_value > worst)
                worst = cnt_value;
        end
    end
    $display("TOTAL WB_DEPTH %0d RUNS %0d HELD %0d HELD_TWICE %0d WORST %0d", `WB_DEPTH, runs, held_runs, held_twice, worst);
    $finish;
end

endmodule
