module mf_config (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         head_config,
    input  wire [127:0] head_data,
    input  wire         stage_valid,
    input  wire         record_empty,
    input  wire         output_empty,
    input  wire [7:0]   bank_idle,
    input  wire [255:0] bank_count,
    input  wire         enter_data,
    input  wire         enter_config,
    input  wire         delivered,
    input  wire         input_stalled,
    input  wire         output_stalled,
    input  wire [7:0]   operations,
    input  wire         window_take,
    input  wire [2:0]   followers,
    output wire [31:0]  seed,
    output wire         cache_enable,
    output wire         flush,
    output wire [2:0]   counter_select,
    output wire         admit,
    output wire         reply_load,
    output wire [31:0]  reply_value,
    output wire [15:0]  reply_base
);

localparam [2:0] OPCODE_SEED = 3'd1;
localparam [2:0] OPCODE_CACHE = 3'd2;
localparam [2:0] OPCODE_COUNTER = 3'd3;

wire [2:0] opcode;
wire [2:0] index;
wire [3:0] source;

assign opcode = head_data[106:104];
assign index = head_data[110:108];
assign source = head_data[115:112];

// packet fields for the reply
// A packet stays at the head for at least four cycles before it executes, so
// the reply is formed from copies taken a cycle earlier. That keeps the path
// from the input register at the west end out of the reply select.
reg  [2:0]  reply_opcode;
reg  [2:0]  reply_index;
reg  [3:0]  reply_source;
reg  [31:0] reply_operand;
reg  [15:0] reply_position;

always @(posedge clk) begin
    reply_opcode <= opcode;
    reply_index <= index;
    reply_source <= source;
    reply_operand <= head_data[31:0];
    reply_position <= head_data[103:88];
end

// configuration registers
reg  [31:0] seed_reg;
reg         cache_enable_reg;
reg         flush_reg;
reg  [2:0]  select_reg;
reg         waiting;
reg         reply_pending;
reg  [2:0]  ignore_count;
reg  [2:0]  settle_count;
wire        engine_idle;
wire        banks_idle;
wire        execute;
wire        change_cache;
wire        flush_start;
wire        wait_done;
wire        reply_now;

assign banks_idle = &bank_idle;
assign engine_idle = ~stage_valid & record_empty & output_empty & banks_idle;

// the packet executes after four idle cycles at the head, by which time the banks
// have counted their last events and returned the selected counter
assign execute = head_config & ~waiting & engine_idle & (settle_count == 3'd4);
assign change_cache = (opcode == OPCODE_CACHE) & (head_data[0] != cache_enable_reg);
assign flush_start = execute & change_cache;
assign reply_now = execute & ~change_cache;

// a bank may still show cfg_idle for up to three cycles after a flush pulse, so
// it is ignored until the fifth cycle after the pulse
assign wait_done = waiting & (ignore_count == 3'd0) & banks_idle;

assign reply_load = reply_now | (wait_done & reply_pending);

always @(posedge clk) begin
    if (!reset_n) begin
        seed_reg <= 32'd0;
        cache_enable_reg <= 1'b1;
        flush_reg <= 1'b0;
        select_reg <= 3'd0;
        waiting <= 1'b1;
        reply_pending <= 1'b0;
        ignore_count <= 3'd5;
        settle_count <= 3'd0;
    end else begin
        if (reply_now & (opcode == OPCODE_SEED)) begin
            seed_reg <= head_data[31:0];
        end
        if (flush_start) begin
            cache_enable_reg <= head_data[0];
        end
        flush_reg <= flush_start;
        if (head_config) begin
            select_reg <= index;
        end
        if (flush_start) begin
            waiting <= 1'b1;
            reply_pending <= 1'b1;
            ignore_count <= 3'd5;
        end else begin
            if (wait_done) begin
                waiting <= 1'b0;
                reply_pending <= 1'b0;
            end
            if (ignore_count != 3'd0) begin
                ignore_count <= ignore_count - 3'd1;
            end
        end
        if (head_config & ~waiting & engine_idle & ~reply_load) begin
            if (settle_count != 3'd4) begin
                settle_count <= settle_count + 3'd1;
            end
        end else begin
            settle_count <= 3'd0;
        end
    end
end

// top counters, fed from registered events
reg         event_enter_data;
reg         event_enter_config;
reg         event_delivered;
reg  [3:0]  event_operations;
reg  [2:0]  event_followers;
reg         event_input_stalled;
reg         event_output_stalled;
reg  [31:0] count_data_beats;
reg  [31:0] count_config_packets;
reg  [31:0] count_delivered;
reg  [31:0] count_operations;
reg  [31:0] count_followers;
reg  [31:0] count_input_stalled;
reg  [31:0] count_output_stalled;
reg  [31:0] count_cycles;
wire [3:0]  operation_count;

assign operation_count = {3'd0, operations[0]} + {3'd0, operations[1]} + {3'd0, operations[2]} + {3'd0, operations[3]} + {3'd0, operations[4]} + {3'd0, operations[5]} + {3'd0, operations[6]} + {3'd0, operations[7]};

always @(posedge clk) begin
    if (!reset_n) begin
        event_enter_data <= 1'b0;
        event_enter_config <= 1'b0;
        event_delivered <= 1'b0;
        event_operations <= 4'd0;
        event_followers <= 3'd0;
        event_input_stalled <= 1'b0;
        event_output_stalled <= 1'b0;
        count_data_beats <= 32'd0;
        count_config_packets <= 32'd0;
        count_delivered <= 32'd0;
        count_operations <= 32'd0;
        count_followers <= 32'd0;
        count_input_stalled <= 32'd0;
        count_output_stalled <= 32'd0;
        count_cycles <= 32'd0;
    end else begin
        event_enter_data <= enter_data;
        event_enter_config <= enter_config;
        event_delivered <= delivered;
        event_operations <= operation_count;
        event_followers <= window_take ? followers : 3'd0;
        event_input_stalled <= input_stalled;
        event_output_stalled <= output_stalled;
        if (event_enter_data) begin
            count_data_beats <= count_data_beats + 32'd1;
        end
        if (event_enter_config) begin
            count_config_packets <= count_config_packets + 32'd1;
        end
        if (event_delivered) begin
            count_delivered <= count_delivered + 32'd1;
        end
        count_operations <= count_operations + {28'd0, event_operations};
        count_followers <= count_followers + {29'd0, event_followers};
        if (event_input_stalled) begin
            count_input_stalled <= count_input_stalled + 32'd1;
        end
        if (event_output_stalled) begin
            count_output_stalled <= count_output_stalled + 32'd1;
        end
        count_cycles <= count_cycles + 32'd1;
    end
end

// counter readout
reg [31:0] top_count;
reg [31:0] count_value;

always @* begin
    case (reply_index)
        3'd0: top_count = count_data_beats;
        3'd1: top_count = count_config_packets;
        3'd2: top_count = count_delivered;
        3'd3: top_count = count_operations;
        3'd4: top_count = count_followers;
        3'd5: top_count = count_input_stalled;
        3'd6: top_count = count_output_stalled;
        default: top_count = count_cycles;
    endcase
end

always @* begin
    if (reply_source[3]) begin
        count_value = (reply_source[2:0] == 3'd0) ? top_count : 32'd0;
    end else begin
        count_value = bank_count[32 * reply_source[2:0] +: 32];
    end
end

// reply value
reg [31:0] value;

always @* begin
    case (reply_opcode)
        OPCODE_SEED: value = reply_operand;
        OPCODE_CACHE: value = {31'd0, reply_operand[0]};
        OPCODE_COUNTER: value = count_value;
        default: value = 32'd0;
    endcase
end

assign reply_value = value;
assign reply_base = reply_position;
assign seed = seed_reg;
assign cache_enable = cache_enable_reg;
assign flush = flush_reg;
assign counter_select = select_reg;
assign admit = ~waiting;

endmodule
