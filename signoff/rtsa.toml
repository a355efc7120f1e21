# rtsa sign-off configuration
include = "signoff/rtsa.limits.toml"
design = "designs/rtsa.json"
patience = 8

[files]
synth = "build/rtsa/synth/1_synth.v"
odb = "build/rtsa/final/6_final.odb"
gds = "build/rtsa/final/6_final.gds"

# Partition, hardened and placed once per band
[[macro]]
name = "band_engine"
lef = "build/band_engine/views/band_engine.lef"
gds = "build/band_engine/final/6_final.gds"
lib = { slow = "build/band_engine/views/band_engine_slow.lib", typical = "build/band_engine/views/band_engine_typical.lib", fast = "build/band_engine/views/band_engine_fast.lib" }

# SRAMs (Liberty is one typical view, used at every corner)
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

# Modes
# Ports that the specification keeps and this build does not use
[[allow]]
what = "unread_input"
names = ["band6_sample", "band7_sample"]
reason = "the build has six bands (NUM_BANDS = 6, runs/band_count.rst), and the sample ports of bands 6 and 7 stay in the port list unread"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite register slave decodes no burst type and no protection, and starts a transfer on htrans[1] alone (NONSEQ or SEQ against IDLE or BUSY)"

[[allow]]
what = "constant_output"
names = ["sgram_data[96]", "sgram_data[97]", "sgram_data[98]", "sgram_data[99]", "sgram_data[100]", "sgram_data[101]", "sgram_data[102]", "sgram_data[103]", "sgram_data[104]", "sgram_data[105]", "sgram_data[106]", "sgram_data[107]", "sgram_data[108]", "sgram_data[109]", "sgram_data[110]", "sgram_data[111]", "sgram_data[112]", "sgram_data[113]", "sgram_data[114]", "sgram_data[115]", "sgram_data[116]", "sgram_data[117]", "sgram_data[118]", "sgram_data[119]", "sgram_data[120]", "sgram_data[121]", "sgram_data[122]", "sgram_data[123]", "sgram_data[124]", "sgram_data[125]", "sgram_data[126]", "sgram_data[127]"]
reason = "lanes 6 and 7 of the 128-bit spectrogram line carry the reserved code 0xFFFF, since the build has six bands"

# Clock-domain crossings of the register handshake and the core reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_registers.core_ack", "u_registers.core_ready"]
reason = "four-phase register handshake between hclk and clk: the request, its acknowledge and the core's ready flag each pass a two-flop synchroniser (rtsa_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage"]
reason = "the core reset is asserted asynchronously and released through the reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_word", "u_ahb.request_wdata"]
reason = "request fields, held by the AHB side from the request's rise until the acknowledge, and taken by the core in IDLE on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_error", "u_registers.core_rdata"]
reason = "response fields, held by the core while it acknowledges, and taken by the AHB side on the synchronised acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/rtsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtsa_shift.sdc"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, "u_band*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the database after synthesis, and the partitions' chains are joined into the top's chains there; synthesis ties the partitions' scan inputs low, and with scan_en low they carry no function"

# Drivers and loads of every port, and the budgets that the specification
# leaves to the project: the fabric reset has the AHB-Lite budget, the scan
# chain ports have none in functional mode, and every port has 2 ns in shift.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Coverage
[[coverage.exclude]]
module = "rtsa_ahb"
text = ["default: begin"]
reason = "the front end's state register only ever takes its six named codes, so the two spare codes of its three bits are never reached"

# Synthesis flattens the readout buffer's 16 entries of 64 bits into two
# 512-bit vectors named buffer[0] and buffer[1], so a netlist register such as
# buffer[1][5] is not the RTL's entry 1, bit 5, and the proof pairs the wrong
# registers. What the entries feed rests on the check's random runs.
[[retimed]]
registers = ["u_readout.buffer"]
reason = "synthesis renames the 16 x 64-bit readout buffer as two 512-bit vectors, buffer[0] and buffer[1], whose bit names do not follow the RTL's entries"
