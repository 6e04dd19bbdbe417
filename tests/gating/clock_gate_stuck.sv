// ============================================================================
// clock_gate_stuck.sv
// Clock gate with a selectable stuck enable
// ============================================================================

// Stands in for rtl/clock_gate.sv in the enable mutant runs. A gate whose
// hierarchical name contains +stuck_gate=TEXT has its enable held at
// +stuck_value (0 or 1). Every other gate is the plain kit cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  string target;
  int    stuck_value;
  bit    hit;
  logic  chosen_enable;

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("stuck_gate=%s", target)) begin
      target = "";
    end
    if (!$value$plusargs("stuck_value=%d", stuck_value)) begin
      stuck_value = 1;
    end
    hit = contains($sformatf("%m"), target);
    if (hit) begin
      $display("STUCK %m enable held at %0d", stuck_value);
    end
  end

  assign chosen_enable = hit ? stuck_value[0] : enable;

  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (chosen_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
