# Modes, memories, workload, exclusions and crossings, shared by release 1.0 and the
# feature-skip ECO (release 1.1)

# modes
[[mode]]
name = "func"
sdc = ["$sdc_dir/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sdc_dir/shift.sdc"]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[power]
workload = "test=workload"

# core reset swept across the copy of a node's results
[[extra_bench]]
top = "reset_race_tb"
files = ["tests/reset_race_tb.sv"]
timescale = "1ns/1fs"

# coverage
[[coverage.exclude]]
module = "gbt_sequencer"
text = ["default: begin"]
reason = "the state register leaves reset in CLEAR and is only ever assigned one of the seven named states, so the eighth code never occurs"

# structure
[[allow]]
what = "unread_input"
names = ["rec_tdata[89]", "rec_tdata[90]", "rec_tdata[91]", "rec_tdata[92]", "rec_tdata[93]", "rec_tdata[94]", "rec_tdata[95]", "rec_tdata[96]", "rec_tdata[97]", "rec_tdata[98]", "rec_tdata[99]", "rec_tdata[100]", "rec_tdata[101]", "rec_tdata[102]", "rec_tdata[103]", "rec_tdata[104]", "rec_tdata[105]", "rec_tdata[106]", "rec_tdata[107]", "rec_tdata[108]", "rec_tdata[109]", "rec_tdata[110]", "rec_tdata[111]", "rec_tdata[112]", "rec_tdata[113]", "rec_tdata[114]", "rec_tdata[115]", "rec_tdata[116]", "rec_tdata[117]", "rec_tdata[118]", "rec_tdata[119]", "rec_tdata[120]", "rec_tdata[121]", "rec_tdata[122]", "rec_tdata[123]", "rec_tdata[124]", "rec_tdata[125]", "rec_tdata[126]", "rec_tdata[127]"]
reason = "record bits 89 to 127 are reserved and ignored by the specification"

[[allow]]
what = "unread_input"
names = ["rec_tdata[42]", "rec_tdata[43]", "rec_tdata[44]", "rec_tdata[45]", "rec_tdata[46]", "rec_tdata[47]", "rec_tdata[48]", "rec_tdata[49]", "rec_tdata[50]", "rec_tdata[51]", "rec_tdata[52]", "rec_tdata[53]", "rec_tdata[54]", "rec_tdata[55]"]
reason = "the bins of features 6 and 7 are ignored at LANES = 6; the gradient field starts at bit 56 whatever LANES is"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["ring.request", "sequencer.acknowledge", "sequencer.core_busy", "sequencer.core_ready"]
reason = "the node start handshake and the core's busy and ready levels, each through gbt_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin, asynchronous, into its reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pin, asynchronous, into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring.count", "ring.lambda", "ring.min_hessian", "ring.build_side", "ring.root"]
reason = "node configuration, held by the station while its request is high and sampled by the core only at a start taken from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["scanner.*", "ingress.*", "sequencer.*"]
to = ["ring.*"]
reason = "results, totals and error bits, held by the core from its acknowledge until the next node starts, a core reset included, and copied by the station when the synchronized acknowledge rises"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after placement; scan_en is low in functional operation"
