include = "signoff/galliwasp.limits.toml"
design = "design.json"
patience = 4

# the signed database by default: the ECO stage's hold repair of the routed base database (make eco),
# accepted only when every corner and mode times no worse than the source; -D stage=3_place or
# -D variant=NAME reads another while working
[vars]
stage = "6_final"
variant = "eco"

[files]
synth = "build/flow/results/asap7/galliwasp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/galliwasp/$variant/$stage.odb"
gds = "build/flow/results/asap7/galliwasp/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads, as derived in the specification
[[timing.port]]
name = "reg_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# transmit PHY ready, timed from the tx_wclk pin like the receive side
[[timing.port]]
name = "rmmi_tx_ready*"
modes = ["func"]
input_ns = [0.0, 1.40]

# scan ports carry no data in functional mode and keep the upstream budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

# scan shift keeps every functional budget at its 10 ns period
[[timing.port]]
name = "rmmi_rx_*"
modes = ["shift"]
input_ns = [0.0, 1.40]

[[timing.port]]
name = "rmmi_tx_ready*"
modes = ["shift"]
input_ns = [0.0, 1.40]

[[timing.port]]
name = "rmmi_tx_*"
modes = ["shift"]
output_ns = [0.0, 1.55]

[[timing.port]]
name = "up_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

# scan is stitched after placement, and test_mode opens every clock gate and bypasses the reset synchronizers
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement and put in clock order after the tree; the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["lane[*].buffer.read_gray", "lane[*].buffer.write_gray", "tx_fifo.read_gray", "tx_fifo.write_gray"]
reason = "Gray-coded FIFO pointers of the elastic buffers and the transmit FIFO, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].buffer.read_flushing", "lane[*].buffer.write_stop", "tx_fifo.read_stop", "tx_fifo.write_stop"]
reason = "flush and stop levels, held by their source until the other side's synchronized copy is seen"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync.stage2", "lane[*].reset_sync.stage2", "tx_reset_sync.stage2"]
reason = "each side of a two-clock FIFO passes its reset state to the other side as a level"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].receive.word_burst", "link_state.lane_command", "link_state.tx_gear", "tx_fifo.status", "tx_fifo.rmmi_tx_gear"]
reason = "burst-start indication, lane command, gear, lane status and gear-in-use levels, each held for many cycles of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
to = ["core_reset_sync.stage*", "tx_reset_sync.stage*", "lane[*].reset_sync.stage*"]
modes = ["func"]
reason = "reset ports, asserted asynchronously and released through two-stage reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["lane[*].buffer.storage"]
to = ["lane[*].buffer.read_word"]
reason = "elastic buffer words are read only at addresses that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["tx_fifo.lane[*].storage"]
to = ["framer[*].framer.rmmi_tx_ctrl", "framer[*].framer.rmmi_tx_data"]
reason = "transmit FIFO words are read only at addresses that the synchronized write pointer shows as written"

# inputs that the interface defines but the block does not need
[[allow]]
what = "unread_input"
names = ["up_txh_data[96]", "up_txh_data[97]", "up_txh_data[98]", "up_txh_data[99]", "up_txh_data[100]", "up_txh_data[101]", "up_txh_data[102]", "up_txh_data[103]", "up_txh_data[104]", "up_txh_data[105]", "up_txh_data[106]", "up_txh_data[107]", "up_txh_data[108]", "up_txh_data[109]", "up_txh_data[110]", "up_txh_data[111]", "up_txh_data[112]", "up_txh_data[113]", "up_txh_data[114]", "up_txh_data[115]", "up_txh_data[116]", "up_txh_data[117]", "up_txh_data[118]", "up_txh_data[119]", "up_txh_data[120]", "up_txh_data[121]", "up_txh_data[122]", "up_txh_data[123]", "up_txh_data[124]", "up_txh_data[125]", "up_txh_data[126]", "up_txh_data[127]"]
reason = "header bits [127:96] are ignored on transmit, because the block computes the CRC-16 and the link control word"

[[allow]]
what = "unread_input"
names = ["up_txd_tkeep"]
reason = "the payload's byte count comes from the header's length field, so the keep bits carry nothing new"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, and the two low address bits are ignored"

# counters widened by synthesis
[[retimed]]
registers = [
  "register_port.counter[*]", "register_port.counter_event[*]"
]
reason = "synthesis joins the write ports of the counter array and widens it by four (opt_mem_widen), so the netlist's counter[W][16*i+j] holds the RTL's counter[4*W+i][j] and a pairing by name compares different counters"

# duplicate registers merged by synthesis
[[retimed]]
registers = [
  "transmit_payload[*].buffer.macro_write_address", "transmit_payload[*].buffer.macro_write_data", "transmit_payload[*].buffer.macro_read_address",
  "receive_payload[*].buffer.macro_write_address", "receive_payload[*].buffer.macro_write_data", "receive_payload[*].buffer.macro_read_address",
  "transmit_queue[*].half.macro_write_address", "transmit_queue[*].half.macro_write_enable", "transmit_queue[*].half.macro_read_address",
  "transmit_queue[*].half.macro_read_enable", "transmit_queue[*].half.read_done", "receive_queue[*].half.macro_write_address",
  "receive_queue[*].half.macro_write_enable", "receive_queue[*].half.macro_read_address", "receive_queue[*].half.macro_read_enable",
  "receive_queue[*].half.read_done", "link_tx.header_word[1][16]", "link_tx.header_word[1][17]",
  "link_tx.header_word[1][18]", "link_tx.header_word[1][19]", "link_tx.header_word[1][20]",
  "link_tx.header_word[1][21]", "link_tx.header_word[1][22]", "link_tx.header_word[1][23]",
  "link_tx.header_word[1][24]", "link_tx.header_word[1][25]", "link_tx.header_word[1][26]",
  "link_tx.header_length", "link_tx.txq_read_address", "captured_sequence",
  "link_tx.control_word[0]", "link_tx.control_word[11]", "link_tx.control_word[13]",
  "link_tx.control_word[14]", "link_tx.training_id", "link_tx.tx_beat_k",
  "link_tx.lbad_ack", "count_lbad_sent", "link_rx.link_error",
  "count_sequence", "fifo_entry[36]", "fifo_entry[37]",
  "fifo_entry[76]", "fifo_entry[77]", "striper.early_k",
  "scrambler.scrambled_k", "tx_fifo.lane[*].storage[*][16]", "tx_fifo.lane[*].storage[*][17]",
  "tx_fifo.write_count[3]", "tx_fifo.write_gray[3]", "tx_fifo.read_count[3]",
  "tx_fifo.read_gray[3]", "tx_fifo.freed_count[3]", "tx_fifo.freed_gray[3]"
]
reason = "the payload buffers share their address and write data registers, the queue halves their address and enable registers, and each other register listed loads the same value as a partner, so synthesis keeps one flip-flop of each set (opt_merge). Which copy it keeps can change from run to run, so every copy is listed."

# read indexes copied into memory read ports
[[retimed]]
registers = [
  "link_tx.fifo_read_index", "link_tx.stage2_read_index", "link_tx.slot_timer"
]
reason = "synthesis copies each of these indexes into the read port of the memory it addresses (memory_dff), so the netlist holds five unnamed flip-flops that duplicate them"
