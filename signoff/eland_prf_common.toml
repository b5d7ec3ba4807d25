[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/eland_sram_model.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/eland_sram_model.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released by a two-flop synchronizer of each clock"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask pins to 0.04 ns of slew, the end of their tables, which no cell meets; the flow holds every SRAM address, data, mask and select input to 0.10 ns in its run-time Liberty views (make check_sram_slew and check_sram_slew_eco), and the constraints hold them to 0.5 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.acknowledge"]
reason = "the APB request and its acknowledge are four-phase levels, each through a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_write_data"]
reason = "address, direction and write data are held unchanged from before the request rises until the acknowledge has fallen, and the core reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_read_data", "u_registers.response_error"]
reason = "read data and error are held from before the acknowledge rises until the request falls, and the APB side takes them only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave always inserts wait states and tracks the access phase from apb_psel and its own state; the testbench's protocol monitor checks that apb_pready rises only in an access phase"
