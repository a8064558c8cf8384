#==============================================================================
# occ.toml    Sign-off configuration of the occ block
#==============================================================================

include = "signoff/occ.limits.toml"
design  = "design.json"

# -D layout=3_place judges the placed database where no routed one exists yet.
# -D results=DIR judges the flow results of another work area.
[vars]
layout  = "6_final"
results = "build/flow/results/asap7/occ/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$layout.odb"
gds   = "$results/6_final.gds"

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
# Both SRAMs have a typical view only, so their timing is an estimate and the
# SDC derates them by 10%.
[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.sv"]

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------
# Activity of the workload run over its measured window, which the bench
# prints as figures.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Each rail comes in from bumps of 16 um on a 50 um pitch, VDD in five
# columns and VSS in four between them, in three rows about the die centre.
# Each bump feeds the M9 straps of its rail under it at three heights, 6 um
# apart. The points follow the outline and the grid of pdn.tcl, and move
# with them.
sources.VDD = [
  ["M9", 32.114, 33.100], ["M9", 32.114, 39.100], ["M9", 32.114, 45.100],
  ["M9", 21.314, 33.100], ["M9", 21.314, 39.100], ["M9", 21.314, 45.100],
  ["M9", 32.114, 83.100], ["M9", 32.114, 89.100], ["M9", 32.114, 95.100],
  ["M9", 21.314, 83.100], ["M9", 21.314, 89.100], ["M9", 21.314, 95.100],
  ["M9", 32.114, 133.100], ["M9", 32.114, 139.100], ["M9", 32.114, 145.100],
  ["M9", 21.314, 133.100], ["M9", 21.314, 139.100], ["M9", 21.314, 145.100],
  ["M9", 75.314, 33.100], ["M9", 75.314, 39.100], ["M9", 75.314, 45.100],
  ["M9", 75.314, 83.100], ["M9", 75.314, 89.100], ["M9", 75.314, 95.100],
  ["M9", 75.314, 133.100], ["M9", 75.314, 139.100], ["M9", 75.314, 145.100],
  ["M9", 129.314, 33.100], ["M9", 129.314, 39.100], ["M9", 129.314, 45.100],
  ["M9", 118.514, 33.100], ["M9", 118.514, 39.100], ["M9", 118.514, 45.100],
  ["M9", 129.314, 83.100], ["M9", 129.314, 89.100], ["M9", 129.314, 95.100],
  ["M9", 118.514, 83.100], ["M9", 118.514, 89.100], ["M9", 118.514, 95.100],
  ["M9", 129.314, 133.100], ["M9", 129.314, 139.100], ["M9", 129.314, 145.100],
  ["M9", 118.514, 133.100], ["M9", 118.514, 139.100], ["M9", 118.514, 145.100],
  ["M9", 172.514, 33.100], ["M9", 172.514, 39.100], ["M9", 172.514, 45.100],
  ["M9", 172.514, 83.100], ["M9", 172.514, 89.100], ["M9", 172.514, 95.100],
  ["M9", 172.514, 133.100], ["M9", 172.514, 139.100], ["M9", 172.514, 145.100],
  ["M9", 226.514, 33.100], ["M9", 226.514, 39.100], ["M9", 226.514, 45.100],
  ["M9", 226.514, 83.100], ["M9", 226.514, 89.100], ["M9", 226.514, 95.100],
  ["M9", 226.514, 133.100], ["M9", 226.514, 139.100], ["M9", 226.514, 145.100],
]
sources.VSS = [
  ["M9", 50.114, 33.100], ["M9", 50.114, 39.100], ["M9", 50.114, 45.100],
  ["M9", 50.114, 83.100], ["M9", 50.114, 89.100], ["M9", 50.114, 95.100],
  ["M9", 50.114, 133.100], ["M9", 50.114, 139.100], ["M9", 50.114, 145.100],
  ["M9", 104.114, 33.100], ["M9", 104.114, 39.100], ["M9", 104.114, 45.100],
  ["M9", 93.314, 33.100], ["M9", 93.314, 39.100], ["M9", 93.314, 45.100],
  ["M9", 104.114, 83.100], ["M9", 104.114, 89.100], ["M9", 104.114, 95.100],
  ["M9", 93.314, 83.100], ["M9", 93.314, 89.100], ["M9", 93.314, 95.100],
  ["M9", 104.114, 133.100], ["M9", 104.114, 139.100], ["M9", 104.114, 145.100],
  ["M9", 93.314, 133.100], ["M9", 93.314, 139.100], ["M9", 93.314, 145.100],
  ["M9", 147.314, 33.100], ["M9", 147.314, 39.100], ["M9", 147.314, 45.100],
  ["M9", 147.314, 83.100], ["M9", 147.314, 89.100], ["M9", 147.314, 95.100],
  ["M9", 147.314, 133.100], ["M9", 147.314, 139.100], ["M9", 147.314, 145.100],
  ["M9", 201.314, 33.100], ["M9", 201.314, 39.100], ["M9", 201.314, 45.100],
  ["M9", 201.314, 83.100], ["M9", 201.314, 89.100], ["M9", 201.314, 95.100],
  ["M9", 201.314, 133.100], ["M9", 201.314, 139.100], ["M9", 201.314, 145.100],
]

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops and chains are inserted and stitched in the layout; the RTL ties scan_out low"

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request*", "u_regs.acknowledge*"]
reason = "four-phase request and acknowledge of a register access, each through occ_sync of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write*", "u_reg_port.address*", "u_regs.read_data*"]
reason = "write flag, address and write data stay stable while the request is high, and read data while the acknowledge is high; each is sampled only after its synchronized handshake"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset enters through occ_reset_sync of its own clock, and the register side takes rst_n through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers stay outside the scan chains, so shift keeps the functional reset structure"
