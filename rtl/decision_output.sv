// Decision output and segment events

module decision_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        rev_valid,
  input  logic        rev_a,
  input  logic        rev_b,
  input  logic [10:0] rev_index,
  input  logic        ev_start,
  input  logic        ev_start_nn,
  input  logic        ev_cfg,
  input  logic        ev_nn_rise,
  input  logic        ev_pad,
  input  logic [10:0] ev_index,
  output logic        decision_valid,
  output logic        decision_start,
  output logic        decision_a,
  output logic        decision_b,
  output logic        decision_no_neighbor,
  output logic        train_ok
);

  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Event queue
  // Each entry holds the events of one step with its sample index. The entry
  // leaves when that sample's pair reaches the reversal output, 1032 steps
  // later. Segments of at least 256 steps put at most 17 entries in flight
  // (three events a segment, when rst_sys_n is pulsed in each), so 16 would
  // not do.
  typedef struct packed {
    logic [10:0] index;
    logic        start;
    logic        start_nn;
    logic        cfg;
    logic        nn_rise;
    logic        pad;
  } event_t;

  event_t [31:0] queue;
  logic   [5:0]  write_pointer;
  logic   [5:0]  read_pointer;
  logic   [4:0]  cfg_waiting;
  logic          queue_empty;
  logic          queue_full;
  logic          push;
  logic          pop;
  event_t        head;
  logic          head_match;

  assign queue_empty = write_pointer == read_pointer;
  assign queue_full = write_pointer == {~read_pointer[5], read_pointer[4:0]};
  assign push = step && (ev_start || ev_nn_rise || ev_pad);
  assign head = queue[read_pointer[4:0]];
  assign head_match = rev_valid && !queue_empty && head.index == rev_index;
  assign pop = step && head_match;

  // Clock each group of four entries only in a step that pushes into it,
  // since events come a few times a segment
  for (genvar group = 0; group < 8; group++) begin : g_queue_group
    logic         group_clk;
    event_t [3:0] group_entries;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (push && write_pointer[4:2] == 3'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (push) begin
        group_entries[write_pointer[1:0]] <= '{
          index:    ev_index,
          start:    ev_start,
          start_nn: ev_start_nn,
          cfg:      ev_cfg,
          nn_rise:  ev_nn_rise,
          pad:      ev_pad
        };
      end
    end

    assign queue[4 * group +: 4] = group_entries;
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      cfg_waiting <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      cfg_waiting <= cfg_waiting + 5'(push && ev_cfg) - 5'(pop && head.cfg);
    end
  end

  // Segment state of the pair
  logic no_neighbor_state;
  logic padding_state;
  logic pair_start;
  logic pair_no_neighbor;
  logic pair_padding;

  assign pair_start = head_match && head.start;
  assign pair_no_neighbor = (pair_start ? head.start_nn : no_neighbor_state) || (head_match && head.nn_rise);
  assign pair_padding = (pair_start ? 1'b0 : padding_state) || (head_match && head.pad);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      no_neighbor_state <= 1'b0;
      padding_state <= 1'b0;
    end else if (rev_valid) begin
      no_neighbor_state <= pair_no_neighbor;
      padding_state <= pair_padding;
    end
  end

  // Training permission
  // A tap-loading configuration whose own first pair is still queued blocks
  // every older pair. Its own pair trains.
  assign train_ok = !pair_padding && (cfg_waiting == 5'd0 || (cfg_waiting == 5'd1 && head_match && head.cfg));

  // Output registers
  // Valid is cleared in every cycle outside a step, so each pair shows for
  // exactly one cycle. The other outputs hold until the next pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_start <= 1'b0;
    end else begin
      decision_valid <= step && rev_valid;
      if (step && rev_valid) begin
        decision_start <= pair_start;
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_a <= 1'b0;
      decision_b <= 1'b0;
      decision_no_neighbor <= 1'b0;
    end else if (rev_valid) begin
      decision_a <= rev_a;
      decision_b <= rev_b;
      decision_no_neighbor <= pair_no_neighbor;
    end
  end

  // Queue bound
  // Judged only in functional mode. After test mode, whose shift leaves the
  // pointers where it ends, the check waits for the end of a reset with
  // scan_en and scan_mode low.
  logic test_seen = 1'b0;
  logic test_reset = 1'b0;

  always_ff @(posedge clk) begin
    test_seen <= scan_en || scan_mode || (test_seen && !(test_reset && rst_n));
    test_reset <= !scan_en && !scan_mode && test_seen && (test_reset || !rst_n);
  end

  property queue_room;
    @(posedge step_clk)
      !scan_en && !scan_mode && !test_seen && push && queue_full |-> pop;
  endproperty

  assert property (queue_room);

endmodule
