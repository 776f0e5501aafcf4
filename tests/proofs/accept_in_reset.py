"""Writes the harness of the accept proof: rx_path with every input free and
a check that rx_accept_valid is 0 after a clock edge taken in core reset."""
import re
import sys

source = open(sys.argv[1]).read()
header = source[source.index("(\n") + 2:source.index(");\n")]
ports = []
for line in header.split("\n"):
    line = line.strip().rstrip(",")
    if not line or line.startswith("//"):
        continue
    match = re.match(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)$", line)
    if not match:
        sys.exit(f"FAIL mutant-proofs: cannot read port line '{line}' of rx_path")
    ports.append(match.groups())

inputs = [f"  input  logic {width + ' ' if width else ''}{name}" for kind, width, name in ports if kind == "input"]
locals_ = [f"  logic {width + ' ' if width else ''}{name};" for kind, width, name in ports if kind == "output"]
port_text = ",\n".join(inputs)
local_text = "\n".join(locals_)
text = f"""// rx_path with free inputs: a clock edge taken in core reset leaves rx_accept_valid at 0
module accept_in_reset
  import batara_pkg::*;
(
{port_text}
);
{local_text}

  rx_path u_rx (.*);

  // Core reset at the last edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always_comb begin
    assert (!reset_seen || !rx_accept_valid);
  end
endmodule
"""
open(sys.argv[2], "w").write(text)
