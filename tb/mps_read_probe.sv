// Read latency of both chip-buffer streams in every slice, for the RTL runs of mps_tb
`timescale 1ns/1ps

module mps_read_probe
  import mps_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_sample,
  input  logic             rst_n,

  input  logic             main_en,
  input  logic [9:0]       main_addr,
  input  logic             pre_en,
  input  logic [9:0]       pre_addr,

  input  logic [1:0]       bank_en,
  input  logic [1:0][8:0]  bank_addr,

  input  logic [31:0]      main_head,
  input  logic [35:0]      shadow_head,

  input  logic [1:0]       wr_en,
  input  logic [1:0][8:0]  wr_addr,
  input  logic [1:0][31:0] wr_data
);

  localparam int READ_LATENCY = 4;
  localparam int LONGEST = 8;
  localparam int MAIN = 0;
  localparam int PREFETCH = 1;
  localparam int ROWS = 512;

  // A read is left out when its row was written later than this many core periods before
  // its address edge, because the write and the read then race
  localparam real RACE_PERIODS = 3.0;

  string stream_name [2] = '{"main", "prefetch"};

  int slice_index;
  bit print_figures;

  initial begin
    string test;
    string path;
    path = $sformatf("%m");
    slice_index = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice")
        slice_index = path.substr(i + 7, i + 7).atoi();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    print_figures = (test == "workload");
  end

  function automatic logic [35:0] sum_difference(input logic [31:0] word);
    logic signed [8:0] i0;
    logic signed [8:0] q0;
    logic signed [8:0] i1;
    logic signed [8:0] q1;
    i0 = 9'(signed'(word[7:0]));
    q0 = 9'(signed'(word[15:8]));
    i1 = 9'(signed'(word[23:16]));
    q1 = 9'(signed'(word[31:24]));
    return {i1 - q1, i1 + q1, i0 - q0, i0 + q0};
  endfunction

  // Bank contents from the write ports, with the time of each row's last write
  logic [31:0] bank_copy [2][ROWS];
  real         written_at [2][ROWS];
  bit          written [2][ROWS];

  // The data of a write is stable between the falling edge and the writing edge
  always @(negedge clk_sample) begin
    for (int b = 0; b < 2; b++) begin
      if (wr_en[b]) begin
        bank_copy[b][wr_addr[b]] = wr_data[b];
        written_at[b][wr_addr[b]] = $realtime;
        written[b][wr_addr[b]] = 1'b1;
      end
    end
  end

  // Core edges
  int  edges;
  real edge_time;
  real core_period;

  always @(posedge clk_core) begin
    if (edges > 0)
      core_period = $realtime - edge_time;
    edge_time = $realtime;
    edges++;
  end

  // Reads in flight, per stream
  int  read_edge [2][$];
  int  read_bank [2][$];
  int  read_row [2][$];
  real read_time [2][$];

  // Latencies 1 to LONGEST that every checked read so far allows
  logic [LONGEST:1] fitting [2];
  int               checked [2];

  bit        next_valid [2];
  logic [9:0] next_addr [2];

  task automatic fail(input string message);
    $display("BENCH FAIL at %0t: slice %0d: %s", $time, slice_index, message);
    $finish;
  endtask

  function automatic string latencies(input logic [LONGEST:1] mask);
    string text;
    text = "";
    for (int latency = 1; latency <= LONGEST; latency++)
      if (mask[latency])
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", latency)};
    return (text == "") ? "none" : text;
  endfunction

  // Heads and address registers are read on falling edges, between the design's updates
  always @(negedge clk_core) begin
    logic [35:0] head;
    logic [35:0] word;
    int age;
    int bank;
    int row;

    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        read_edge[s].delete();
        read_bank[s].delete();
        read_row[s].delete();
        read_time[s].delete();
        next_valid[s] = 1'b0;
      end
    end else begin

      // Reads that the address register took at the last edge
      for (int s = 0; s < 2; s++) begin
        if (next_valid[s]) begin
          bank = int'(next_addr[s][0]);
          row = int'(next_addr[s][9:1]);
          if (bank_en[bank] !== 1'b1 || bank_addr[bank] !== 9'(row))
            fail($sformatf("the address register did not take the %s read of chip %0d", stream_name[s],
                           next_addr[s]));
          read_edge[s].push_back(edges);
          read_bank[s].push_back(bank);
          read_row[s].push_back(row);
          read_time[s].push_back(edge_time);
        end
      end

      // Each read against its head at every age: main_head, or the newest shadow word
      for (int s = 0; s < 2; s++) begin
        head = (s == MAIN) ? {4'd0, main_head} : shadow_head;
        foreach (read_edge[s][n]) begin
          age = edges - read_edge[s][n];
          bank = read_bank[s][n];
          row = read_row[s][n];
          if (age < 1 || age > LONGEST || !written[bank][row] ||
              written_at[bank][row] > read_time[s][n] - RACE_PERIODS * core_period)
            continue;
          word = (s == MAIN) ? {4'd0, bank_copy[bank][row]} : sum_difference(bank_copy[bank][row]);
          if (age == 1)
            checked[s]++;
          if (head !== word) begin
            fitting[s][age] = 1'b0;
            if (age == READ_LATENCY)
              fail($sformatf("%s read of chip %0d was not at the delay-line head %0d cycles after the address register (head %09h, word %09h); latencies still fitting: %s",
                             stream_name[s], 2 * row + bank, READ_LATENCY, head, word, latencies(fitting[s])));
          end
        end
        while (read_edge[s].size() > 0 && edges - read_edge[s][0] >= LONGEST) begin
          void'(read_edge[s].pop_front());
          void'(read_bank[s].pop_front());
          void'(read_row[s].pop_front());
          void'(read_time[s].pop_front());
        end
      end
    end

    // Reads that the next edge loads into the address register
    next_valid[MAIN] = rst_n && main_en === 1'b1;
    next_addr[MAIN] = main_addr;
    next_valid[PREFETCH] = rst_n && pre_en === 1'b1;
    next_addr[PREFETCH] = pre_addr;
  end

  initial begin
    edges = 0;
    edge_time = 0.0;
    core_period = 8.680;
    for (int s = 0; s < 2; s++) begin
      fitting[s] = '1;
      checked[s] = 0;
      next_valid[s] = 1'b0;
    end
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < ROWS; r++)
        written[b][r] = 1'b0;
  end

  // A latency is measured once the reads leave exactly one that fits
  final begin
    for (int s = 0; s < 2; s++) begin
      if (checked[s] == 0 || $countones(fitting[s]) != 1) begin
        $display("BENCH FAIL: slice %0d: %s read latency not measured, %0d reads checked, latencies fitting: %s",
                 slice_index, stream_name[s], checked[s], latencies(fitting[s]));
      end else begin
        for (int latency = 1; latency <= LONGEST; latency++) begin
          if (fitting[s][latency] && latency != READ_LATENCY)
            $display("BENCH FAIL: slice %0d: %s read latency %0d cycles, the specification gives %0d",
                     slice_index, stream_name[s], latency, READ_LATENCY);
          if (fitting[s][latency] && print_figures)
            $display("FIGURE read_latency_slice%0d_%s %0d", slice_index, stream_name[s], latency);
        end
      end
    end
  end

endmodule

bind mps_slice mps_read_probe u_read_probe (
  .clk_core    (clk_core),
  .clk_sample  (clk_sample),
  .rst_n       (core_rst_n),
  .main_en     (main_en),
  .main_addr   (main_addr),
  .pre_en      (pre_en),
  .pre_addr    (pre_addr),
  .bank_en     (u_chipbuf.bank_en),
  .bank_addr   (u_chipbuf.bank_addr),
  .main_head   (main_head),
  .shadow_head (u_delay_line.shadow[WORDS_PER_PASS-1]),
  .wr_en       ({u_chipbuf.u_bank1.wr_en, u_chipbuf.u_bank0.wr_en}),
  .wr_addr     ({u_chipbuf.u_bank1.wr_addr, u_chipbuf.u_bank0.wr_addr}),
  .wr_data     ({u_chipbuf.u_bank1.wr_data, u_chipbuf.u_bank0.wr_data})
);
