// Reset synchronizer for rst_n with port-off and internal reset registers.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,           // internal synchronous reset
  output logic rst_status,    // error outputs, one cycle ahead of rst
  output logic ports_off      // next value of the port-off register
);

  // SYNCHRONIZER
  // Both edges of rst_n pass through two plain flops. No flop here has an asynchronous reset because no ASAP7 scan flop has one.
  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first <= !rst_n;
    sync_second <= sync_first;
  end

  // RESET REGISTERS
  logic reset_request;

  always_ff @(posedge clk) begin
    reset_request <= sync_second;
    rst <= reset_request;
  end

  // The error outputs clear one edge before the rest of the logic, so they read 0 right after the edge at which rst rises.
  assign rst_status = reset_request | rst;

  // PORT OFF
  // Port registers take this term in their next state. They go to 0 one edge before rst rises and may return one edge after it falls.
  assign ports_off = sync_second | rst;

endmodule
