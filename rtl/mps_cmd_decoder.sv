// Command decoder: skid buffer, packet parser, configuration registers, user contexts and search queue
// Command words enter a two-entry skid buffer, so cmd_ready comes from a register. The parser takes at most
// one word per cycle from the buffer, writes the configuration registers and the user contexts (u_context,
// with a valid flag per user) and queues every SEARCH with a copy of its user's context read back from
// u_context. Malformed packets and searches without a valid context are answered on the decoder's own
// report output (EVENT cause 2 and DONE status 4).
module mps_cmd_decoder
  import mps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  output logic [30:0] cfg_det_threshold,
  output logic [3:0]  cfg_dll_threshold,
  output logic [19:0] cfg_wait_timeout,

  output logic        ctxw_valid,
  output logic [5:0]  ctxw_user,
  input  logic        ctx_req,
  input  logic [5:0]  ctx_user,
  output logic        ctx_ack,
  output logic [63:0] ctx_data,

  output logic        sq_valid,
  output logic [5:0]  sq_user,
  output logic [63:0] sq_context,
  output logic [15:0] sq_number,
  output logic [3:0]  sq_epoch,
  input  logic        sq_pop,

  input  logic [3:0]  epoch,
  input  logic        epoch_change,

  output logic        dec_rpt_valid,
  output logic [63:0] dec_rpt_data,
  input  logic        dec_rpt_ready
);

  localparam int QUEUE_DEPTH = 4;

  // skid buffer
  logic [31:0] skid_word [2];
  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  logic [31:0] head;
  logic        head_valid;

  assign skid_push = cmd_valid & cmd_ready;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign head = skid_word[skid_read];
  assign head_valid = skid_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word[0] <= '0;
      skid_word[1] <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
      cmd_ready <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_word[skid_write] <= cmd_data;
        skid_write <= ~skid_write;
      end
      if (skid_pop)
        skid_read <= ~skid_read;
      skid_count <= skid_count_next;
      cmd_ready <= skid_count_next != 2'd2;
    end
  end

  // parser state
  typedef enum logic [2:0] {
    PARSE_SYNC,
    PARSE_HEADER,
    PARSE_DROP,
    PARSE_CONFIG,
    PARSE_X,
    PARSE_Y,
    PARSE_WINDOW
  } parse_state_t;

  parse_state_t parse_state;
  parse_state_t parse_next;
  logic [7:0]   packet_field;
  logic [24:0]  x_state;
  logic [24:0]  y_state;
  logic [13:0]  window_start;
  logic [15:0]  search_number;
  logic [63:0]  context_valid;

  // search queue pointers; an entry is reserved at decode and filled when its context copy arrives
  logic [2:0] queue_write;
  logic [2:0] queue_fill;
  logic [2:0] queue_read;
  logic       queue_room;

  assign queue_room = (queue_write - queue_read) != 3'(QUEUE_DEPTH);

  logic       is_header;
  logic [3:0] opcode;
  logic       in_payload;
  logic       report_free;
  logic       context_ok;

  assign is_header = head[31];
  assign opcode = head[30:27];
  assign in_payload = (parse_state == PARSE_CONFIG) || (parse_state == PARSE_X) ||
                      (parse_state == PARSE_Y) || (parse_state == PARSE_WINDOW);
  assign report_free = ~dec_rpt_valid;

  // A context cleared by an epoch change in this cycle no longer counts.
  assign context_ok = context_valid[head[5:0]] & ~epoch_change;

  logic        header_load;
  logic        config_write;
  logic        x_load;
  logic        y_load;
  logic        context_write;
  logic        search_take;
  logic        search_refuse;
  logic        report_load;
  logic [63:0] report_word;
  logic [63:0] event_word;
  logic [63:0] refusal_word;

  assign event_word = {RPT_EVENT, 4'd2, 56'd0};
  assign refusal_word = {RPT_DONE, head[5:0], ST_NO_CONTEXT, 5'd0, 4'd0, 25'd0, search_number};

  always_comb begin
    skid_pop = 1'b0;
    parse_next = parse_state;
    header_load = 1'b0;
    config_write = 1'b0;
    x_load = 1'b0;
    y_load = 1'b0;
    context_write = 1'b0;
    search_take = 1'b0;
    search_refuse = 1'b0;
    report_load = 1'b0;
    report_word = event_word;

    if (head_valid) begin
      if (in_payload && is_header) begin
        // Packet cut short: report it and leave the header for the next cycle.
        if (report_free) begin
          report_load = 1'b1;
          parse_next = PARSE_HEADER;
        end
      end else if (!is_header) begin
        case (parse_state)
          PARSE_HEADER: begin
            if (report_free) begin
              skid_pop = 1'b1;
              report_load = 1'b1;
              parse_next = PARSE_DROP;
            end
          end
          PARSE_CONFIG: begin
            skid_pop = 1'b1;
            config_write = 1'b1;
            parse_next = PARSE_HEADER;
          end
          PARSE_X: begin
            skid_pop = 1'b1;
            x_load = 1'b1;
            parse_next = PARSE_Y;
          end
          PARSE_Y: begin
            skid_pop = 1'b1;
            y_load = 1'b1;
            parse_next = PARSE_WINDOW;
          end
          PARSE_WINDOW: begin
            skid_pop = 1'b1;
            context_write = 1'b1;
            parse_next = PARSE_HEADER;
          end
          default: begin
            skid_pop = 1'b1;
          end
        endcase
      end else begin
        case (opcode)
          OP_CONFIG: begin
            skid_pop = 1'b1;
            header_load = 1'b1;
            parse_next = PARSE_CONFIG;
          end
          OP_CONTEXT: begin
            skid_pop = 1'b1;
            header_load = 1'b1;
            parse_next = PARSE_X;
          end
          OP_SEARCH: begin
            if (context_ok) begin
              if (queue_room) begin
                skid_pop = 1'b1;
                search_take = 1'b1;
                parse_next = PARSE_HEADER;
              end
            end else if (report_free) begin
              skid_pop = 1'b1;
              search_refuse = 1'b1;
              report_load = 1'b1;
              report_word = refusal_word;
              parse_next = PARSE_HEADER;
            end
          end
          default: begin
            if (report_free) begin
              skid_pop = 1'b1;
              report_load = 1'b1;
              parse_next = PARSE_DROP;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_SYNC;
      packet_field <= '0;
      x_state <= '0;
      y_state <= '0;
      window_start <= '0;
      search_number <= '0;
    end else begin
      parse_state <= parse_next;
      if (header_load)
        packet_field <= head[7:0];
      if (x_load)
        x_state <= head[24:0];
      if (y_load)
        y_state <= head[24:0];
      if (context_write)
        window_start <= head[13:0];
      if (search_take || search_refuse)
        search_number <= search_number + 16'd1;
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_det_threshold <= '0;
      cfg_dll_threshold <= 4'd4;
      cfg_wait_timeout <= 20'h10000;
    end else if (config_write) begin
      case (packet_field)
        8'h00: cfg_det_threshold <= head[30:0];
        8'h01: cfg_dll_threshold <= head[3:0];
        8'h02: cfg_wait_timeout <= head[19:0];
        default: ;
      endcase
    end
  end

  // context valid flags and write notice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
      ctxw_valid <= 1'b0;
      ctxw_user <= '0;
    end else begin
      if (epoch_change)
        context_valid <= '0;
      else if (context_write)
        context_valid[packet_field[5:0]] <= 1'b1;
      ctxw_valid <= context_write & ~epoch_change;
      ctxw_user <= packet_field[5:0];
    end
  end

  // Context memory port. Requests are registered before the macro; the parser has priority and a
  // scheduler read waits in sched_pending. The window word completes a context write, and the X and Y
  // payload registers cannot change before the macro has sampled them.
  logic        sched_pending;
  logic [5:0]  sched_user;
  logic        sched_access;
  logic        mem_enable;
  logic        mem_write;
  logic [5:0]  mem_address;
  logic        mem_for_search;
  logic [63:0] mem_read_data;
  logic        read_done;
  logic        read_for_search;
  logic        queue_load;

  assign sched_access = sched_pending & ~context_write & ~search_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_pending <= 1'b0;
      sched_user <= '0;
    end else begin
      if (ctx_req) begin
        sched_pending <= 1'b1;
        sched_user <= ctx_user;
      end else if (sched_access) begin
        sched_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_address <= '0;
      mem_for_search <= 1'b0;
    end else begin
      mem_enable <= context_write | search_take | sched_access;
      mem_write <= context_write;
      mem_for_search <= search_take;
      if (context_write)
        mem_address <= packet_field[5:0];
      else if (search_take)
        mem_address <= head[5:0];
      else
        mem_address <= sched_user;
    end
  end

  mps_sram_1p64x64 u_context (
    .clk     (clk),
    .en      (mem_enable),
    .wr      (mem_write),
    .addr    (mem_address),
    .wr_data ({window_start, y_state, x_state}),
    .rd_data (mem_read_data)
  );

  // read data register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_for_search <= 1'b0;
      ctx_ack <= 1'b0;
      queue_load <= 1'b0;
      ctx_data <= '0;
    end else begin
      read_done <= mem_enable & ~mem_write;
      read_for_search <= mem_for_search;
      ctx_ack <= read_done & ~read_for_search;
      queue_load <= read_done & read_for_search;
      ctx_data <= mem_read_data;
    end
  end

  // search queue
  logic [5:0]  queue_user [QUEUE_DEPTH];
  logic [15:0] queue_number [QUEUE_DEPTH];
  logic [3:0]  queue_epoch [QUEUE_DEPTH];
  logic [63:0] queue_context [QUEUE_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_fill <= '0;
      queue_read <= '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_user[e] <= '0;
        queue_number[e] <= '0;
        queue_epoch[e] <= '0;
        queue_context[e] <= '0;
      end
    end else begin
      if (search_take) begin
        queue_user[queue_write[1:0]] <= head[5:0];
        queue_number[queue_write[1:0]] <= search_number;
        queue_epoch[queue_write[1:0]] <= epoch;
        queue_write <= queue_write + 3'd1;
      end
      if (queue_load) begin
        queue_context[queue_fill[1:0]] <= ctx_data;
        queue_fill <= queue_fill + 3'd1;
      end
      if (sq_pop)
        queue_read <= queue_read + 3'd1;
    end
  end

  assign sq_valid = queue_fill != queue_read;
  assign sq_user = queue_user[queue_read[1:0]];
  assign sq_context = queue_context[queue_read[1:0]];
  assign sq_number = queue_number[queue_read[1:0]];
  assign sq_epoch = queue_epoch[queue_read[1:0]];

  // report output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_rpt_valid <= 1'b0;
      dec_rpt_data <= '0;
    end else begin
      if (report_load) begin
        dec_rpt_valid <= 1'b1;
        dec_rpt_data <= report_word;
      end else if (dec_rpt_ready) begin
        dec_rpt_valid <= 1'b0;
      end
    end
  end

endmodule
