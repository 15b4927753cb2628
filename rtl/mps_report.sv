// Report queue: four sources into one 64-bit valid/ready stream
// The four sources write into an eight-entry queue, one report per cycle in fixed priority (search
// results, tracking results, scheduler, decoder), which keeps the order within each source. The head of
// the queue loads the rpt_ output registers, and rpt_room tells the scheduler how many entries are free.
module mps_report (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        srch_rpt_valid,
  input  logic [63:0] srch_rpt_data,
  output logic        srch_rpt_ready,
  input  logic        trk_rpt_valid,
  input  logic [63:0] trk_rpt_data,
  output logic        trk_rpt_ready,
  input  logic        sch_rpt_valid,
  input  logic [63:0] sch_rpt_data,
  output logic        sch_rpt_ready,
  input  logic        dec_rpt_valid,
  input  logic [63:0] dec_rpt_data,
  output logic        dec_rpt_ready,

  output logic [3:0]  rpt_room,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  localparam int SOURCES = 4;
  localparam int DEPTH = 8;

  logic [SOURCES-1:0] source_valid;
  logic [63:0]        source_data [SOURCES];
  logic [SOURCES-1:0] source_ready;

  assign source_valid = {dec_rpt_valid, sch_rpt_valid, trk_rpt_valid, srch_rpt_valid};
  assign source_data[0] = srch_rpt_data;
  assign source_data[1] = trk_rpt_data;
  assign source_data[2] = sch_rpt_data;
  assign source_data[3] = dec_rpt_data;

  assign srch_rpt_ready = source_ready[0];
  assign trk_rpt_ready = source_ready[1];
  assign sch_rpt_ready = source_ready[2];
  assign dec_rpt_ready = source_ready[3];

  // queue state
  logic [63:0] queue_data [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;

  // Fixed priority. A source's ready depends only on registers: the count and the valids of the
  // sources ahead of it.
  logic        queue_room;
  logic        push;
  logic [63:0] push_data;

  assign queue_room = queue_count != 4'(DEPTH);

  assign source_ready[0] = queue_room;
  assign source_ready[1] = queue_room & ~source_valid[0];
  assign source_ready[2] = queue_room & ~(|source_valid[1:0]);
  assign source_ready[3] = queue_room & ~(|source_valid[2:0]);

  always_comb begin
    push_data = source_data[SOURCES-1];
    for (int s = SOURCES - 2; s >= 0; s--) begin
      if (source_valid[s])
        push_data = source_data[s];
    end
  end

  assign push = queue_room & (|source_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++)
        queue_data[e] <= '0;
    end else if (push) begin
      queue_data[write_pointer] <= push_data;
    end
  end

  // Output stage. Both outcomes of rpt_ready are formed from registers first, so that rpt_ready only
  // selects between them in front of the output, pointer and count registers.
  logic        queue_nonempty;
  logic [63:0] head_data;
  logic        pop_if_ready;
  logic        pop_if_stalled;
  logic        valid_if_stalled;
  logic [63:0] data_if_stalled;
  logic [3:0]  count_if_ready;
  logic [3:0]  count_if_stalled;
  logic [3:0]  room_if_ready;
  logic [3:0]  room_if_stalled;

  assign queue_nonempty = queue_count != 4'd0;
  assign head_data = queue_data[read_pointer];

  assign pop_if_ready = queue_nonempty;
  assign pop_if_stalled = queue_nonempty & ~rpt_valid;
  assign valid_if_stalled = rpt_valid | queue_nonempty;
  assign data_if_stalled = rpt_valid ? rpt_data : head_data;

  assign count_if_ready = queue_count + 4'(push) - 4'(pop_if_ready);
  assign count_if_stalled = queue_count + 4'(push) - 4'(pop_if_stalled);

  assign room_if_ready = 4'(DEPTH) - count_if_ready;
  assign room_if_stalled = 4'(DEPTH) - count_if_stalled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      rpt_room <= 4'(DEPTH);
    end else begin
      rpt_valid <= rpt_ready ? queue_nonempty : valid_if_stalled;
      rpt_data <= rpt_ready ? head_data : data_if_stalled;
      read_pointer <= rpt_ready ? read_pointer + 3'(pop_if_ready) : read_pointer + 3'(pop_if_stalled);
      queue_count <= rpt_ready ? count_if_ready : count_if_stalled;
      rpt_room <= rpt_ready ? room_if_ready : room_if_stalled;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (push)
      write_pointer <= write_pointer + 3'd1;
  end

endmodule
