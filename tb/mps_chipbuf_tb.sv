// Unit testbench of mps_chipbuf: write packing, both read streams and the read latency
`timescale 1ns/1ps

module mps_chipbuf_tb;

  // Main stream, from the address register to the delay-line head
  localparam int READ_LATENCY = 4;
  localparam int MAX_CHIPS = 4096;

  real core_period;
  real sample_period;
  logic clk_core;
  logic clk_sample;

  initial begin
    core_period = 8.680;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.680;
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    sample_period = 32.552;
    clk_sample = 1'b0;
    #1.7;
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  logic        rst_sample_n;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [15:0] wr_count_gray;
  logic        wr_running;
  logic        rst_core_n;
  logic        main_en;
  logic [9:0]  main_addr;
  logic [31:0] main_head;
  logic        main_head_valid;
  logic        pre_en;
  logic [9:0]  pre_addr;
  logic [31:0] pre_word;
  logic        pre_word_valid;

  mps_chipbuf dut (
    .clk_sample      (clk_sample),
    .rst_sample_n    (rst_sample_n),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .wr_count_gray   (wr_count_gray),
    .wr_running      (wr_running),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_mode       (1'b0),
    .main_en         (main_en),
    .main_addr       (main_addr),
    .main_head       (main_head),
    .main_head_valid (main_head_valid),
    .pre_en          (pre_en),
    .pre_addr        (pre_addr),
    .pre_word        (pre_word),
    .pre_word_valid  (pre_word_valid)
  );

  bit finished;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL at %0t: %s", $time, message);
      $finish;
    end
  endtask

  // Writer
  logic [31:0] chip_data [MAX_CHIPS];
  int          chips_driven;
  int          chips_wanted;
  bit          half;
  logic [15:0] first_half;
  int          write_edges;

  always @(posedge clk_sample) begin
    logic [7:0] i;
    logic [7:0] q;
    i = 8'($urandom);
    q = 8'($urandom);
    if (!rst_sample_n) begin
      write_edges <= 0;
      chips_driven <= 0;
      half <= 1'b0;
      smp_valid <= 1'b0;
    end else if (write_edges < 3) begin
      write_edges <= write_edges + 1;
      smp_valid <= 1'b0;
    end else if (chips_driven < chips_wanted) begin
      smp_valid <= 1'b1;
      if (!half) begin
        first_half <= {q, i};
      end else begin
        chip_data[chips_driven % MAX_CHIPS] <= {q, i, first_half};
        chips_driven <= chips_driven + 1;
      end
      half <= !half;
    end else begin
      smp_valid <= 1'b0;
    end
    smp_i <= i;
    smp_q <= q;
  end

  // Chip count as the core side would see it
  function automatic int gray_to_count(input logic [15:0] gray);
    logic [15:0] count;
    count[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--)
      count[bit_index] = count[bit_index+1] ^ gray[bit_index];
    return int'(count);
  endfunction

  logic [15:0] previous_gray;

  always @(posedge clk_sample) begin
    if (!rst_sample_n) begin
      if (wr_running !== 1'b0)
        fail("wr_running is high during the sample reset");
    end else if (wr_count_gray !== previous_gray) begin
      if ($countones(wr_count_gray ^ previous_gray) != 1 ||
          gray_to_count(wr_count_gray) != gray_to_count(previous_gray) + 1)
        fail($sformatf("wr_count_gray stepped from %04h to %04h", previous_gray, wr_count_gray));
      if (wr_running !== 1'b1)
        fail("chips are counted while wr_running is low");
    end
    previous_gray <= wr_count_gray;
  end

  function automatic int chips_counted();
    return gray_to_count(wr_count_gray);
  endfunction

  // Reads are placed on falling edges and sampled at the next rising edge
  int edges;
  int main_chip [$];
  int main_edge [$];
  int pre_chip [$];
  int pre_edge [$];
  int main_latency_max;
  int main_latency_min;
  int pre_latency_max;
  int main_reads;
  int pre_reads;

  always @(posedge clk_core)
    edges <= edges + 1;

  always @(negedge clk_core) begin
    int latency;
    if (!rst_core_n) begin
      if (main_head_valid !== 1'b0 || pre_word_valid !== 1'b0)
        fail("a read stream is valid during the core reset");
    end else begin
      if (main_head_valid === 1'b1) begin
        if (main_chip.size() == 0)
          fail("main_head_valid with no read outstanding");
        latency = edges - main_edge[0];
        if (main_head !== chip_data[main_chip[0] % MAX_CHIPS])
          fail($sformatf("main stream gave %08h for chip %0d, expected %08h",
                         main_head, main_chip[0], chip_data[main_chip[0] % MAX_CHIPS]));
        if (latency > main_latency_max)
          main_latency_max = latency;
        if (latency < main_latency_min)
          main_latency_min = latency;
        void'(main_chip.pop_front());
        void'(main_edge.pop_front());
        main_reads++;
      end
      if (pre_word_valid === 1'b1) begin
        if (pre_chip.size() == 0)
          fail("pre_word_valid with no read outstanding");
        latency = edges - pre_edge[0];
        if (pre_word !== chip_data[pre_chip[0] % MAX_CHIPS])
          fail($sformatf("prefetch stream gave %08h for chip %0d, expected %08h",
                         pre_word, pre_chip[0], chip_data[pre_chip[0] % MAX_CHIPS]));
        if (latency > pre_latency_max)
          pre_latency_max = latency;
        void'(pre_chip.pop_front());
        void'(pre_edge.pop_front());
        pre_reads++;
      end
      if ((main_chip.size() > 0 && edges - main_edge[0] > 8) || (pre_chip.size() > 0 && edges - pre_edge[0] > 8))
        fail("a read was not answered within 8 cycles");
    end
  end

  // One cycle of reads; a chip below zero leaves that stream idle
  task automatic read_cycle(input int main, input int pre);
    @(negedge clk_core);
    if (main >= 0 && pre >= 0 && main % 2 == pre % 2)
      fail("bench error: both streams on one bank");
    main_en <= (main >= 0);
    main_addr <= 10'(main < 0 ? $urandom : main);
    pre_en <= (pre >= 0);
    pre_addr <= 10'(pre < 0 ? $urandom : pre);
    if (main >= 0) begin
      main_chip.push_back(main);
      main_edge.push_back(edges + 1);
    end
    if (pre >= 0) begin
      pre_chip.push_back(pre);
      pre_edge.push_back(edges + 1);
    end
  endtask

  task automatic idle_reads(input int cycles);
    repeat (cycles) read_cycle(-1, -1);
  endtask

  task automatic wait_written(input int count);
    int start;
    start = edges;
    while (chips_counted() < count) begin
      @(negedge clk_core);
      if (edges - start > 20 * count + 200)
        fail($sformatf("the chip count stopped at %0d, %0d chips were written", chips_counted(), count));
    end
    idle_reads(4);
  endtask

  task automatic wait_reads();
    do
      read_cycle(-1, -1);
    while (main_chip.size() + pre_chip.size() > 0);
  endtask

  initial begin
    int first;
    int chip;
    int other;

    finished = 1'b0;
    rst_sample_n = 1'b0;
    rst_core_n = 1'b0;
    main_en = 1'b0;
    main_addr = '0;
    pre_en = 1'b0;
    pre_addr = '0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    chips_wanted = 0;
    chips_driven = 0;
    write_edges = 0;
    half = 1'b0;
    edges = 0;
    previous_gray = '0;
    main_latency_max = 0;
    main_latency_min = 1000;
    pre_latency_max = 0;
    main_reads = 0;
    pre_reads = 0;
    for (int n = 0; n < MAX_CHIPS; n++)
      chip_data[n] = '0;

    // Resets
    repeat (4) @(posedge clk_sample);
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    if (chips_counted() != 0)
      fail("the chip count is not zero after the reset");

    // Sequential reads on both streams, one bank each
    chips_wanted = 700;
    wait_written(700);
    for (int n = 0; n < 600; n++)
      read_cycle(n, n + 51);
    idle_reads(2);
    for (int n = 0; n < 300; n++)
      read_cycle(n + 1, n + 300);
    idle_reads(2);

    // Random reads with gaps
    for (int n = 0; n < 2000; n++) begin
      chip = $urandom_range(0, 699);
      other = $urandom_range(0, 349) * 2 + (chip % 2 == 0 ? 1 : 0);
      read_cycle($urandom_range(0, 2) == 0 ? -1 : chip, $urandom_range(0, 2) == 0 ? -1 : other);
    end
    wait_reads();

    // Reads behind the writer across the wrap of the buffer
    chips_wanted = 2300;
    while (chips_counted() < 2250) begin
      first = chips_counted() - 700;
      if (first < 0)
        first = 0;
      for (int n = 0; n < 48; n++)
        read_cycle(first + 2 * n, first + 2 * n + 301);
      idle_reads(40);
    end
    wait_reads();

    // Sample reset at its minimum length while the writer runs
    chips_wanted = 4000;
    repeat (200) @(posedge clk_sample);
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    repeat (2) @(negedge clk_sample);
    rst_sample_n = 1'b1;
    chips_wanted = 60;
    if (chips_counted() != 0)
      fail("the chip count did not clear in the sample reset");
    wait_written(60);
    for (int n = 0; n < 59; n++)
      read_cycle(n, n + 1);
    wait_reads();
    idle_reads(4);

    $display("main stream: %0d reads, latency %0d to %0d cycles; prefetch stream: %0d reads, latency up to %0d cycles",
             main_reads, main_latency_min, main_latency_max, pre_reads, pre_latency_max);
    $display("FIGURE read_latency_cycles %0d", main_latency_max);
    if (main_reads == 0)
      fail("no main stream read was answered");
    if (main_latency_min != READ_LATENCY || main_latency_max != READ_LATENCY)
      fail($sformatf("main stream latency %0d to %0d cycles, the specification gives %0d", main_latency_min,
                     main_latency_max, READ_LATENCY));
    if (!finished) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog");
  end

endmodule
