include = ["signoff/rau.limits.toml", "signoff/revision_$revision.toml", "signoff/rau_bumps_$revision.toml",
  "signoff/rau_eco_$revision.toml", "signoff/rau_eco_frozen_$revision.toml"]
name = "rau-$revision"
design = "build/eco/design.json"

[vars]
revision = "a"

[files]
# the changed RTL synthesized with the release's settings; both revisions
# take their patches from it
synth = "build/eco/rau/synth.v"
def = "build/rau$tail/final.def"
gds = "build/rau$tail/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_shift.sdc"]

# scan ports in func mode: idle, with 30% of the core period outside as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.268]
output_ns = [0.0, 0.268]

# every other port in shift mode: 30% of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# AHB-Lite inputs that the register map does not need, and read-data bits
# that no register of the map sets (the interface manual, section Registers)
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "HBURST and HPROT carry nothing that a slave of single word registers uses; HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY; the widest writable register, an offset word, has 10 bits"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "fb_rst_n"]
modes = ["shift"]
reason = "in scan mode each reset synchronizer passes its input port straight to its output register, and the tester holds the resets still while it shifts"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.u_fabric_sample.level"]
modes = ["func"]
reason = "the AHB-Lite slave reads hresetn's level in the cycle after each hclk edge, to tell an address phase taken after hresetn rises (held while its internal reset ends) from one taken while hresetn is low (completed at once with no effect); a second stage would move that decision past the end of the data phase. The register feeds only the slave's reset wait state, and a change of hresetn within its setup and hold window shows at that edge or at the next one, as at the reset synchronizer's first stage"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "fb_rst_n"]
modes = ["func"]
reason = "resets from outside the block, asserted at once and released through the two-stage reset synchronizer of their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.start_request", "u_tile.start_acknowledge", "u_tile.tile_busy", "u_tile.tile_done", "u_core_reset.released"]
reason = "control bits of the configuration handshake and the core status, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_tile.tile_cycles"]
to = ["u_ahb.cycles_value"]
reason = "the tile's count is held from the final beat until the next start, and the hclk copy loads only on the done event, two synchronizer stages after the count last changed"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.offset_word"]
to = ["u_tile.offsets"]
reason = "offset words stay unchanged while the copy request is open, and the copy registers load only on the cycle after the synchronized request"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "rau_lane"
lef = "build/rau_lane/views/rau_lane.lef"
gds = "build/rau_lane/views/rau_lane.gds"
lib = { slow = "build/rau_lane/views/rau_lane_slow.lib", typical = "build/rau_lane/views/rau_lane_typical.lib", fast = "build/rau_lane/views/rau_lane_fast.lib" }

[[macro]]
name = "rau_prefix"
lef = "build/rau_prefix$tail/views/rau_prefix.lef"
gds = "build/rau_prefix$tail/views/rau_prefix.gds"
lib = { slow = "build/rau_prefix$tail/views/rau_prefix_slow.lib", typical = "build/rau_prefix$tail/views/rau_prefix_typical.lib", fast = "build/rau_prefix$tail/views/rau_prefix_fast.lib" }
