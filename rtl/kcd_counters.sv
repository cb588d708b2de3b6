module kcd_counters
  import kcd_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic [PIPES-1:0]      event_hit,
  input  logic [PIPES-1:0]      event_miss,
  input  logic [PIPES-1:0]      event_fill,
  input  logic [PIPES-1:0]      event_replay,
  input  logic [PIPES-1:0]      event_inval,
  input  logic                  event_update,
  input  logic                  event_evict,
  input  logic [PIPES-1:0]      event_drop,

  input  logic                  clear,
  output logic [7:0][31:0]      count
);

  logic [7:0][PIPES-1:0] events;
  logic [7:0][PIPES-1:0] events_q;
  logic [7:0][2:0]       increment;
  logic [7:0][2:0]       increment_q;

  assign events[0] = event_hit;
  assign events[1] = event_miss;
  assign events[2] = event_fill;
  assign events[3] = event_replay;
  assign events[4] = event_inval;
  assign events[5] = {3'b000, event_update};
  assign events[6] = {3'b000, event_evict};
  assign events[7] = event_drop;

  always_comb begin
    for (int number = 0; number < 8; number++) begin
      increment[number] = 3'(events_q[number][0]) + 3'(events_q[number][1]) +
                          3'(events_q[number][2]) + 3'(events_q[number][3]);
    end
  end

  // a clear also empties the two event stages, so it discards every event up to its own cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || clear) begin
      events_q <= '0;
      increment_q <= '0;
      count <= '0;
    end else begin
      events_q <= events;
      increment_q <= increment;
      for (int number = 0; number < 8; number++) begin
        count[number] <= count[number] + 32'(increment_q[number]);
      end
    end
  end

endmodule
