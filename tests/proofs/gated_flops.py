# Flattens a proof miter and writes it as RTLIL, with every flop behind a library clock gate
# turned into an enable flop on the gate's own clock. The gate latches its enable while the
# clock is low, so the flop loads at a rising edge exactly when ENA or SE was high before it.
import os
import sys

from pyosys import libyosys as ys

GATE = "\\ICGx2_ASAP7_75t_L"

design = ys.Design()
sources = os.environ["PROOF_SOURCES"]
top = os.environ["PROOF_TOP"]
ys.run_pass(f"read_slang {sources} --top {top}", design)
ys.run_pass(f"hierarchy -top {top}", design)
ys.run_pass("proc; flatten; opt_clean", design)

module = design.top_module()
port = ys.IdString
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == GATE:
        gates[ys.log_signal(cell.getPort(port("\\GCLK")))] = cell

# gated flops
converted = 0
for cell in list(module.cells_.values()):
    if cell.type.str() != "$dff":
        continue
    gate = gates.get(ys.log_signal(cell.getPort(port("\\CLK"))))
    if gate is None:
        continue
    enable = module.addWire(port(f"{cell.name.str()}_enable"), 1)
    module.addOr(port(f"{cell.name.str()}_enable_or"), gate.getPort(port("\\ENA")),
                 gate.getPort(port("\\SE")), ys.SigSpec(enable))
    module.addDffe(port(f"{cell.name.str()}_gated"), gate.getPort(port("\\CLK")),
                   ys.SigSpec(enable), cell.getPort(port("\\D")), cell.getPort(port("\\Q")),
                   cell.getParam(port("\\CLK_POLARITY")).as_bool())
    module.remove(cell)
    converted += 1
for cell in gates.values():
    module.remove(cell)
ys.run_pass("opt_clean", design)

# A flop left on another clock, or a latch, would be stepped wrongly by the solver.
clocks = set()
for cell in module.cells_.values():
    kind = cell.type.str()
    if "latch" in kind or kind == GATE:
        sys.exit(f"gated_flops: {kind} {cell.name.str()} left in the miter")
    if cell.hasPort(port("\\CLK")):
        clocks.add(ys.log_signal(cell.getPort(port("\\CLK"))))
if clocks != {"\\clk"}:
    sys.exit(f"gated_flops: flops on {sorted(clocks)}, only \\clk is expected")

ys.log(f"gated_flops: {len(gates)} gates, {converted} flops turned into enable flops\n")
ys.run_pass(f"write_rtlil {os.environ['PROOF_OUTPUT']}", design)
