[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*/sram/addr0[*]", "*/sram/addr1[*]", "*/sram/wmask0[*]"]
reason = "The SRAM asks for 0.04 ns on its address and mask pins, which no sky130hd cell meets through a wire at ss. Each pin has its own buf_8 placed within 20 um and is held to the SDC's max transition."

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In operation the scan ports carry nothing, and the SDC gives them the
# decoded output's budgets against their own chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and their chains are inserted on the placed database, after synthesis. The RTL ties scan_out low, and the flow rewires each to its chain's last flop."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "The registers sit at word addresses, and the interface specification (Registers) ignores address bits 1:0."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL is the only writable register, with fields in bits 2:0 and 8; the interface specification (Registers) ignores writes to every other bit."

[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "Only ID has bits above 23, and its value 0x4A46_0100 holds 0 at bits 24, 26, 28, 29 and 31 (interface specification, Registers); every other register and every refused access reads 0 there."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clk_reset.first_stage", "clk_reset.second_stage"]
modes = ["func"]
reason = "rst_n asserts at any time and is released through its own two-flop reset synchronizer on clk (specification, Clocks, resets and modes)."

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["pclk_reset.first_stage", "pclk_reset.second_stage"]
modes = ["func"]
reason = "prst_n asserts at any time and is released through its own two-flop reset synchronizer on pclk (specification, Clocks, resets and modes)."

[[crossing]]
scheme = "synchroniser"
from = ["registers.config_source.request", "registers.config_sink.acknowledge", "registers.status_source.request", "registers.status_sink.acknowledge", "registers.config_committed", "registers.clk_running"]
reason = "The requests and acknowledges of the configuration and status four-phase handshakes, and the committed and running flags read in STATUS, each pass a two-flop synchronizer (specification, Clocks, resets and modes)."

[[crossing]]
scheme = "qualified"
from = ["registers.config_source.data", "registers.status_source.data"]
reason = "Configuration and status words are held in their source registers from before the request rises until the acknowledge returns, and the sink captures them on its synchronized request (specification, Clocks, resets and modes)."
