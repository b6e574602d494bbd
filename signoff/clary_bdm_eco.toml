include = "signoff/clary_bdm.limits.toml"
name = "clary_bdm_eco"
design = "$eco/src/design.json"
patience = 3

[vars]
base = "build/final/clary_bdm.odb"
eco = "build/eco_example"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/clary_bdm.odb"
gds = "$eco/clary_bdm.gds"

# a metal-only change: the cells, their places, the fill cells, the tree and the pins are the finished chip's,
# and so are the contacts, Metal5 and the top metals of the grid
[frozen]
start = "$base"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change rewires spare cells of the finished chip in its metal and via layers alone"

# the ECO copy is checked against the finished chip's database, and one cell moved by a site must fail it
[[fault]]
name = "moved_cell"
build = "openroad -no_init -exit eco/move_cell.tcl"
fails = "frozen"

# the rest follows signoff/clary_bdm.toml, without its hand-off views, which are written from the chip alone
[[mode]]
name = "func"
sdc = ["constraints/clary_bdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clary_bdm_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/clary_bdm_bist.sdc"]

[[mode]]
name = "extest"
sdc = ["constraints/clary_bdm_extest.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's recommended wide-line space on TopMetal2 as an own deck of the drc check: the kit's deck, as run in deep
# or flat mode, finds no gap between two wide lines, since each line's own edges shield the pair
[decks]
own = ["flow/recommended.drc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# scan chains, scan muxes and repair buffers are added by the flow; equivalence is proved in functional mode
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and the out_soft scan muxes are inserted after synthesis and are inactive while test_mode is 0"

# in scan shift every first stage is a scan flop whose scan data comes from the chain, so no crossing is functional
[[crossing]]
scheme = "other"
from = ["*"]
modes = ["shift"]
reason = "scan shift moves chain data only; the crossings are checked in func and bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.wr_toggle_reg", "u_core.u_spi.rd_toggle_reg", "u_core.u_regs.rd_ack_toggle_reg", "u_core.u_tap.bist_run_reg", "u_core.u_mbist.bist_done_reg"]
reason = "write, read-request and acknowledge toggles, the BIST run bit and BIST done, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.wr_addr[*]_reg", "u_core.u_spi.wr_data[*]_reg", "u_core.u_spi.rd_addr[*]_reg"]
reason = "address and data held in SCK while the toggle crosses; CLK uses them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rd_data[*]_reg"]
reason = "read snapshot held in CLK; the MISO register loads it only once the acknowledge toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.bist_fail[*]_reg"]
reason = "fail bits held in CLK; the TAP captures them only with the synchronized done bit"

# boundary-scan captures: the boundary register samples in Capture-DR on TCK and shifts the bits out over the
# following TCK periods, which leaves a metastable capture more than a TCK period to settle
[[crossing]]
scheme = "static"
from = ["in_i", "in_q", "in_valid", "spi_cs_n", "spi_mosi", "test_mode", "rst_n"]
to = ["u_boundary.*"]
modes = ["extest"]
reason = "in boundary test the board's drivers change the system inputs in Update-DR, at least one and a half TCK periods before the next Capture-DR samples them"

[[crossing]]
scheme = "other"
from = ["in_i", "in_q", "in_valid", "spi_cs_n", "spi_mosi"]
to = ["u_core.*"]
modes = ["extest"]
reason = "while EXTEST or CLAMP holds the pads, the core runs on whatever reaches its inputs and its state is undefined; the host pulses rst_n after boundary test and before the next burst"

[[crossing]]
scheme = "other"
from = ["in_i", "in_q", "in_valid", "spi_cs_n", "spi_mosi"]
to = ["u_boundary.*"]
reason = "SAMPLE/PRELOAD and EXTEST capture the clocked data pads on TCK; the captures keep the ports' setup and hold against the clk and sck edges, and a capture while a pin changes may read either value"

[[crossing]]
scheme = "other"
from = ["u_core.u_packer.out_soft[*]_reg", "u_core.u_packer.out_valid_reg", "u_core.u_regs.irq_reg", "u_core.u_spi.spi_miso_reg"]
to = ["u_boundary.*"]
reason = "the output cells capture the core's CLK and SCK outputs on TCK, bounded to one CLK period with no hold check; a capture while an output changes may read either value"

[[crossing]]
scheme = "other"
from = ["in_clk", "spi_sck", "rst_n"]
to = ["u_boundary.*"]
reason = "the cells of in_clk, spi_sck (ahead of their trees, out_clk's cell on the CLK net) and rst_n sample these pins on TCK, bounded to one CLK period with no hold check, so that a board test sees them toggle or hold"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI frame logic and toggles are cleared asynchronously by rst_n and released while SCK is idle, since the first frame starts at least 100 ns after rst_n rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "CLK reset through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP is reset asynchronously by trst_n and released while TCK is idle, as IEEE 1149.1 allows"

# the board's 8 pF lies beyond the output pads' Liberty limits, though within their tables
[[timing.macro_pin]]
name = ["u_pad_out_soft_*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad"]
reason = "each output pad drives the board's 8 pF, which the specification sets; its Liberty limits of 0.7 to 2.6 pF and 1.2 ns lie below any board load, while its delay tables reach 10 to 30 pF"

# white-box bench of the unit clock gates, since a gate held open in idle shows at no port
[[extra_bench]]
top = "clary_bdm_gating_tb"
files = ["tests/gating/clary_bdm_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]
