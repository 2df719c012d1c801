`timescale 1ns / 1ps

// Changes while rst_n is low belong to the reset crossing and are not
// checked, and a change from or to an unknown value (a netlist before its
// reset) is not counted.
module band_select_check #(
  // 2 synchronizer stages + 1 edge for a capture one edge early (no hold relation) + 1 for one edge late
  parameter int STABLE_EDGES = 4
) (
  input logic clk,      // the clk_plc pin
  input logic rst_n,    // the rst_core_n pin
  input logic select    // the band select where it enters the clk_plc synchronizer
);

  int   changes = 0;            // changes checked, with rst_n high
  int   early_changes = 0;      // of them, changes before STABLE_EDGES edges had passed
  int   reset_changes = 0;      // changes while rst_n was low, not checked
  int   fewest_edges = -1;      // fewest edges between two changes, -1 before the second
  int   edges = 0;              // rising edges of clk since the last change, up to 2**30
  bit   changed = 1'b0;         // a change has been seen, so edges counts from it
  bit   reported = 1'b0;
  logic last = 1'bx;

  always @(posedge clk) begin
    if (edges < (1 << 30))
      edges++;
  end

  // A change in the same time step as a rising edge of clk comes after that
  // edge (clk_core and the select register follow clk_plc), so that edge is
  // not counted as one that has passed.
  always @(select) begin
    if ($isunknown(select) || $isunknown(last)) begin
      last = select;
    end else if (select !== last) begin
      last = select;
      if (rst_n !== 1'b1) begin
        reset_changes++;
      end else begin
        changes++;
        if (changed && (fewest_edges < 0 || edges < fewest_edges))
          fewest_edges = edges;
        if (changed && edges < STABLE_EDGES) begin
          early_changes++;
          $error("band_select_check: band select changed again %0d clk edges after its last change, at least %0d required",
                 edges, STABLE_EDGES);
        end
      end
      edges   = 0;
      changed = 1'b1;
    end
  end

  function automatic void report();
    reported = 1'b1;
    $display("band_select_check: %0d changes of the band select checked, %0d within %0d clk edges, fewest edges between two %s, %0d changes in reset",
             changes, early_changes, STABLE_EDGES,
             fewest_edges < 0 ? "none" : $sformatf("%0d", fewest_edges), reset_changes);
  endfunction

  final begin
    if (!reported)
      report();
  end

endmodule
