include = ["signoff/bsd_cluster.limits.toml", "signoff/bsd_cluster_bumps.toml"]
design = "designs/bsd_cluster.json"

# The logic checks can be run on an earlier database with -D layout=build/cluster/place.odb
[vars]
layout = "build/cluster/final/bsd_cluster.odb"

[files]
synth = "build/cluster/1_synth.v"
odb = "$layout"
gds = "build/cluster/final/bsd_cluster.gds"

# Corners
# The kit's three corners, and each again with the sensor's other view. The added corners read the kit's cells of
# the three flavours in use.
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_sensor_early"
role = "slow"
rc = "max"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*"]

[[corner]]
name = "TT_sensor_early"
role = "typical"
rc = "nom"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*"]

[[corner]]
name = "FF_sensor_late"
role = "fast"
rc = "min"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*"]

# Scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/bsd_cluster.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bsd_cluster.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/bsd_cluster.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# Hardened engine, from its own run
[[macro]]
name = "bsd_engine"
lef = "build/engine/views/bsd_engine.lef"
gds = "build/engine/final/bsd_engine.gds"
lib = { slow = "build/engine/views/bsd_engine_ss.lib", typical = "build/engine/views/bsd_engine_tt.lib", fast = "build/engine/views/bsd_engine_ff.lib" }

# Thermal sensor, a black box with its own views
# Each corner reads one sensor view, so the late view (CODE at 6 ns) serves SS, TT and FF_sensor_late and the early
# view (CODE at 2 ns) serves FF, SS_sensor_early and TT_sensor_early. Both ends of the window are then timed at
# every corner.
[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor/thermal_sensor.lef"
lib = { SS = "views/thermal_sensor/thermal_sensor_late_ss.lib", TT = "views/thermal_sensor/thermal_sensor_late_tt.lib", FF = "views/thermal_sensor/thermal_sensor_early_ff.lib", SS_sensor_early = "views/thermal_sensor/thermal_sensor_early_ss.lib", TT_sensor_early = "views/thermal_sensor/thermal_sensor_early_tt.lib", FF_sensor_late = "views/thermal_sensor/thermal_sensor_late_ff.lib" }
model = ["sim/macros/thermal_sensor_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# Asynchronous inputs named by the specification
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a two-flop reset synchronizer"

# Handshake requests, acknowledges and the alarm level, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_request", "u_regs.u_core.access_ack", "u_sensor_if.alarm_q", "u_sensor_if.code_request", "u_sensor_if.sensor_up", "u_sensor_if.settings_ack"]
reason = "single-bit four-phase handshake levels and the alarm level, held until the other side answers"

# The sensor domain's own synchronizers are cleared by its reset, which follows the core reset
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.settings_request", "u_sensor_if.code_ack"]
gated_by = ["u_sensor_if.u_sns_reset_sync.stable_q"]
reason = "register-domain handshake levels into synchronizers that the sensor domain's reset clears"

# In capture test_mode bypasses the sensor reset synchronizer, so the held core reset clears those synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.settings_request", "u_sensor_if.code_ack"]
gated_by = ["u_sensor_if.sensor_hold_n"]
modes = ["shift", "capture"]
reason = "register-domain handshake levels into the sensor domain's synchronizers, which the held core reset clears directly while test_mode bypasses the sensor reset synchronizer"

# Each domain's in-reset flag reaches the other through a synchronizer
[[crossing]]
scheme = "reset"
from = ["u_regs.register_in_reset", "u_regs.u_core.core_in_reset"]
reason = "in-reset flags of the register and core domains, synchronized in the other domain"

# Data held stable by the four-phase handshakes while the synchronized request is seen
[[crossing]]
scheme = "qualified"
from = ["u_regs.access_address", "u_regs.access_write", "u_regs.access_wdata", "u_regs.u_core.access_rdata", "u_sensor_if.code_hold", "u_sensor_if.settings_hold"]
reason = "address, data and settings are held from before the request rises until the acknowledge returns"

# No register field lies above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register field is at most 16 bits wide, and the interface specification states that write data bits 31 to 16 are ignored"
