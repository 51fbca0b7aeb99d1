[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.425]
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.425]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[power]
mode = "func"
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q"]
to = ["u_ring.u_request_sync.stage1_q"]
reason = "toggle request of the ring node's handshake, taken into core_clk by u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge_q"]
to = ["u_ring.u_acknowledge_sync.stage1_q"]
reason = "toggle acknowledge of the handshake, taken back into ring_clk by u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_ready_q"]
to = ["u_ring.u_core_ready_sync.stage1_q"]
reason = "level that tells the ring side the core is out of reset, through u_core_ready_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.busy_q"]
to = ["u_ring.u_core_busy_sync.stage1_q"]
reason = "level that holds off a launch while the core side finishes an access, through u_core_busy_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write_q", "u_ring.request_addr_q", "u_ring.request_wdata_q"]
to = ["u_ring.access_write_q", "u_ring.cfg_addr_q", "u_ring.cfg_wdata_q"]
reason = "request fields, loaded only at a launch and held until the acknowledge, also through a ring reset. The core side loads them on the start that u_request_sync gives"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_fetch_q"]
to = ["u_ring.fetch_data_q"]
reason = "read data, held from the acknowledge toggle until the next request. The ring side loads it on the completion that u_acknowledge_sync gives"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_q"]
reason = "asynchronous reset pin into the two core_clk stages of u_core_reset, which time its release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_q"]
reason = "asynchronous reset pin into the two ring_clk stages of u_ring_reset, which time its release"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
reason = "assertion path: the pin is ANDed with the synchronizer output and reaches the synchronous reset of every core_clk flop. It is bounded by one core_clk period in the constraints, and a flop that goes metastable on the asserting edge takes its reset value on the next one, since the pin stays low for at least 16 cycles. Release comes only from the synchronizer's second stage"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
reason = "assertion path as for core_rst_n, into the synchronous reset of the ring_clk flops and bounded by one ring_clk period. The pin stays low for at least 4 cycles. Nothing that the core side samples takes a reset from the pin: the request fields have none, and the pin only keeps the request toggle from flipping at the asserting edge, a decision of that one flop. Both are initialized from request_reset_q, a register, and only while the core side is in reset as well"
