// Transmit side of one port: egress FIFO, channel credits and output register.
module xbr_egress
  import xbr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE CROSSBAR
  input  logic        eg_valid,
  input  logic        eg_last,
  input  logic [63:0] eg_data,
  output logic        eg_stop,

  // LINK TRANSMIT
  input  logic        link_ready,
  output logic        tx_valid,
  output logic [63:0] tx_data,
  input  logic        tx_credit,
  input  logic [6:0]  tx_credit_chan,

  // CLOCK STOP STATUS
  input  logic [4:0]  eg_threshold,
  output logic        eg_above,

  // EVENT COUNTS
  output logic        bad_credit_event
);

  // Flits that can still reach the input register after the edge at which
  // eg_stop rises, not counting the one captured at that edge. The stop level
  // leaves room for those, for the flit captured at that edge and for the
  // one that took the count over the level.
  localparam int LOOP_FLITS = 6;
  localparam int STOP_LEVEL = EGRESS_DEPTH - LOOP_FLITS - 2;
  localparam int PTR_BITS   = 4;             // pointers wrap at EGRESS_DEPTH

  logic                             in_valid;
  logic                             in_last;
  logic [63:0]                      in_data;
  logic                             in_header;      // the flit in the input register is a header

  logic [64:0]                      entry [EGRESS_DEPTH];   // {header, flit}
  logic [64:0]                      head_entry;
  logic [EGRESS_DEPTH-1:0]          entry_write;
  logic [EGRESS_DEPTH-1:0]          entry_clk;
  logic [PTR_BITS-1:0]              write_ptr;
  logic [PTR_BITS-1:0]              read_ptr;
  logic [PTR_BITS:0]                fill;           // FIFO entries in use
  logic                             fifo_empty;
  logic                             push;
  logic                             pop;

  logic                             head_valid;
  logic                             head_header;
  logic [63:0]                      head_data;
  logic [6:0]                       head_chan;
  logic                             credit_ok;
  logic                             send;
  logic                             send_header;

  logic                             credit_in;
  logic [6:0]                       credit_chan;
  logic                             ready_before;   // link_ready one cycle back
  logic                             credit_accept;
  logic [ROUTE_DEPTH-1:0][3:0]      credit_count;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= eg_valid;
  end

  always_ff @(posedge clk) begin
    in_last <= eg_last;
    in_data <= eg_data;
  end

  // A flit is a header when the valid flit before it was a last one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_header <= 1'b1;
    else if (in_valid)
      in_header <= in_last;
  end

  // HEAD OF THE QUEUE
  assign fifo_empty  = (fill == '0);
  assign head_valid  = in_valid || !fifo_empty;
  assign head_entry  = entry[read_ptr];
  assign head_header = fifo_empty ? in_header : head_entry[64];
  assign head_data   = fifo_empty ? in_data : head_entry[63:0];
  assign head_chan   = head_data[HDR_CHAN_LSB +: CHAN_BITS];

  always_comb begin
    credit_ok = 1'b0;
    for (int c = 0; c < ROUTE_DEPTH; c++) begin
      credit_ok = credit_ok | ((int'(head_chan) == c) & (credit_count[c] != 4'd0));
    end
  end

  assign send        = head_valid && (!head_header || credit_ok);
  assign send_header = send && head_header;
  assign pop         = send && !fifo_empty;
  assign push        = in_valid && !(send && fifo_empty);

  // FIFO STORAGE
  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : g_entry
    logic [64:0] stored;

    assign entry_write[i] = push && (write_ptr == PTR_BITS'(i));

    xbr_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= {in_header, in_data};
    end

    assign entry[i] = stored;
  end

  // FIFO POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end
    else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (push && !pop)
        fill <= fill + 1'b1;
      else if (pop && !push)
        fill <= fill - 1'b1;
    end
  end

  // CHECKS
  // The check waits until a clock edge has seen the reset asserted, since a
  // simulation that starts from random register values holds garbage until
  // then. The flag drives no logic and is left out by synthesis.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && push && !pop) begin
      assert (int'(fill) < EGRESS_DEPTH);
    end
  end

  // OUTPUT PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tx_valid <= 1'b0;
    else
      tx_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      tx_data <= head_data;
  end

  // CREDIT INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in    <= 1'b0;
      ready_before <= 1'b0;
    end
    else begin
      credit_in    <= tx_credit;
      ready_before <= link_ready;
    end
  end

  always_ff @(posedge clk) begin
    credit_chan <= tx_credit_chan;
  end

  // A credit counts only if ready was high in the cycle the link drove it.
  assign credit_accept    = credit_in && ready_before;
  assign bad_credit_event = credit_accept && (int'(credit_chan) >= ROUTE_DEPTH);

  // CREDIT COUNTERS
  for (genvar c = 0; c < ROUTE_DEPTH; c++) begin : g_credit
    logic grant;
    logic spend;

    assign grant = credit_accept && (credit_chan == CHAN_BITS'(c));
    assign spend = send_header && (head_chan == CHAN_BITS'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        credit_count[c] <= 4'd0;
      else if (grant && !spend && (credit_count[c] != 4'd15))
        credit_count[c] <= credit_count[c] + 4'd1;
      else if (spend && !grant)
        credit_count[c] <= credit_count[c] - 4'd1;
    end
  end

  // STATUS FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_above <= 1'b0;
      eg_stop  <= 1'b0;
    end
    else begin
      eg_above <= (fill > eg_threshold);
      eg_stop  <= ((int'(fill) + int'(in_valid)) > STOP_LEVEL);
    end
  end

endmodule
