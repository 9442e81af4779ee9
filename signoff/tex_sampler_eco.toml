# ------------------------------------------------------------------
# tex_sampler_eco.toml   Sign-off configuration of the border-tap ECO
# ------------------------------------------------------------------

include  = "signoff/tex_sampler.limits.toml"
design   = "eco/design.json"
patience = 4

# The netlist is the patched RTL synthesised with the base settings, and
# the layout is the base database with the ECO script applied
[files]
synth = "build/eco/flow/results/asap7/tex_sampler/eco/1_2_yosys.v"
odb   = "build/eco/results/asap7/tex_sampler/eco/6_final.odb"
gds   = "build/eco/results/asap7/tex_sampler/eco/6_final.gds"

# ------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------

# The clock tree, placement, pins and outline of the routed base stay as
# they are. The ECO may only add cells and reroute nets.
[frozen]
start  = "build/backend/results/asap7/tex_sampler/base/6_final.odb"
keep   = ["clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO goes onto the routed base with its clock tree frozen"

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit's own model ORs writes into the stored word
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Ports beyond the locked budgets
# ------------------------------------------------------------------
# Scan shift keeps the functional link budgets
[[timing.port]]
name      = ["req_*", "ret_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# The node address strap is timed as a ring input
[[timing.port]]
name     = "ring_node_id*"
input_ns = [0.0, 2.25]

# The scan enable is held at the scan flops in shift and stays free at
# the port, where it takes a fifth of the shift clock's period
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_pct = [0, 20]

# Scan ports take 40% of their own clock's period
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name    = ["clk", "ring_clk"]
driver  = "BUFx8_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name    = "ring_node_id*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = ["ring_in_*", "ring_out_*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------
# Clock tree targets of the specification
# ------------------------------------------------------------------

[[goal]]
figure = "clock_latency_ns"
max    = 0.350

[[goal]]
figure = "clock_skew_ns"
max    = 0.080

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after the floorplan; the RTL ties scan_out low"

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_core_registers.snapshot_acknowledge",
          "u_registers.u_core_registers.write_acknowledge",
          "u_registers.u_ring_node.snapshot_request",
          "u_registers.u_ring_node.write_request"]
reason = "four-phase request and acknowledge of the CONTROL write and the snapshot, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage"]
modes  = ["func"]
reason = "core reset input, asynchronous to both clocks, into its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_registers.u_ring_node.u_reset_sync.first_stage"]
modes  = ["func"]
reason = "ring reset input, asynchronous to both clocks, into its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.second_stage"]
modes  = ["func"]
reason = "synchronised core reset, read by STATUS through a two-flop synchroniser on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_core_registers.snapshot_counters",
          "u_registers.u_core_registers.snapshot_control"]
to     = ["u_registers.u_ring_node.copy_counters",
          "u_registers.u_ring_node.copy_control"]
reason = "snapshot held in the core while the request is raised; the ring copies it only after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_ring_node.write_data",
          "u_registers.u_ring_node.write_is_clear"]
reason = "ring holding register, stable while the write request is raised; the core applies it only on the synchronised request"
