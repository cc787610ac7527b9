include = "signoff/mlse_top_900.limits.toml"
design = "designs/mlse_top_900.json"

[files]
synth = "build/grade900/mlse_top/synth.v"
def = "build/grade900/mlse_top/final.def"
gds = "build/grade900/mlse_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top_900.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "mlse_tile"
lef = "build/grade900/mlse_tile/routed/mlse_tile.lef"
lib = { slow = "build/grade900/mlse_tile/routed/mlse_tile_SS.lib", typical = "build/grade900/mlse_tile/routed/mlse_tile_TT.lib", fast = "build/grade900/mlse_tile/routed/mlse_tile_FF.lib" }
gds = "build/grade900/mlse_tile/final.gds"
report = "build/signoff/mlse_tile_900/report.json"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "A_INIT, the only register that the port writes, holds bits 11..0 and 27..16 of the write data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_15_0"]
reason = "lockup latch where scan chain 15 passes from clk flops to reg_clk flops"

# Assumed bumps: a checkerboard of VDD and VSS bumps about 43 um apart, each over a crossing of
# its rail's M9 and M8 straps. Each feeds its M9 strap at three points under a 16 um pad.
[power]
sources.VDD = [
    ["M9", 7.36, 7.36], ["M9", 7.36, 13.36],
    ["M9", 7.36, 87.76], ["M9", 7.36, 93.76], ["M9", 7.36, 99.76],
    ["M9", 7.36, 174.16], ["M9", 7.36, 180.16], ["M9", 7.36, 186.16],
    ["M9", 7.36, 260.56], ["M9", 7.36, 266.56], ["M9", 7.36, 272.56],
    ["M9", 50.56, 44.56], ["M9", 50.56, 50.56], ["M9", 50.56, 56.56],
    ["M9", 50.56, 130.96], ["M9", 50.56, 136.96], ["M9", 50.56, 142.96],
    ["M9", 50.56, 217.36], ["M9", 50.56, 223.36], ["M9", 50.56, 229.36],
    ["M9", 93.76, 7.36], ["M9", 93.76, 13.36],
    ["M9", 93.76, 87.76], ["M9", 93.76, 93.76], ["M9", 93.76, 99.76],
    ["M9", 93.76, 174.16], ["M9", 93.76, 180.16], ["M9", 93.76, 186.16],
    ["M9", 93.76, 260.56], ["M9", 93.76, 266.56], ["M9", 93.76, 272.56],
    ["M9", 136.96, 44.56], ["M9", 136.96, 50.56], ["M9", 136.96, 56.56],
    ["M9", 136.96, 130.96], ["M9", 136.96, 136.96], ["M9", 136.96, 142.96],
    ["M9", 136.96, 217.36], ["M9", 136.96, 223.36], ["M9", 136.96, 229.36],
    ["M9", 180.16, 7.36], ["M9", 180.16, 13.36],
    ["M9", 180.16, 87.76], ["M9", 180.16, 93.76], ["M9", 180.16, 99.76],
    ["M9", 180.16, 174.16], ["M9", 180.16, 180.16], ["M9", 180.16, 186.16],
    ["M9", 180.16, 260.56], ["M9", 180.16, 266.56], ["M9", 180.16, 272.56],
    ["M9", 223.36, 44.56], ["M9", 223.36, 50.56], ["M9", 223.36, 56.56],
    ["M9", 223.36, 130.96], ["M9", 223.36, 136.96], ["M9", 223.36, 142.96],
    ["M9", 223.36, 217.36], ["M9", 223.36, 223.36], ["M9", 223.36, 229.36],
    ["M9", 266.56, 7.36], ["M9", 266.56, 13.36],
    ["M9", 266.56, 87.76], ["M9", 266.56, 93.76], ["M9", 266.56, 99.76],
    ["M9", 266.56, 174.16], ["M9", 266.56, 180.16], ["M9", 266.56, 186.16],
    ["M9", 266.56, 260.56], ["M9", 266.56, 266.56], ["M9", 266.56, 272.56],
    ["M9", 309.76, 44.56], ["M9", 309.76, 50.56], ["M9", 309.76, 56.56],
    ["M9", 309.76, 130.96], ["M9", 309.76, 136.96], ["M9", 309.76, 142.96],
    ["M9", 309.76, 217.36], ["M9", 309.76, 223.36], ["M9", 309.76, 229.36],
    ["M9", 352.96, 7.36], ["M9", 352.96, 13.36],
    ["M9", 352.96, 87.76], ["M9", 352.96, 93.76], ["M9", 352.96, 99.76],
    ["M9", 352.96, 174.16], ["M9", 352.96, 180.16], ["M9", 352.96, 186.16],
    ["M9", 352.96, 260.56], ["M9", 352.96, 266.56], ["M9", 352.96, 272.56],
    ["M9", 396.16, 44.56], ["M9", 396.16, 50.56], ["M9", 396.16, 56.56],
    ["M9", 396.16, 130.96], ["M9", 396.16, 136.96], ["M9", 396.16, 142.96],
    ["M9", 396.16, 217.36], ["M9", 396.16, 223.36], ["M9", 396.16, 229.36],
    ["M9", 439.36, 7.36], ["M9", 439.36, 13.36],
    ["M9", 439.36, 87.76], ["M9", 439.36, 93.76], ["M9", 439.36, 99.76],
    ["M9", 439.36, 174.16], ["M9", 439.36, 180.16], ["M9", 439.36, 186.16],
    ["M9", 439.36, 260.56], ["M9", 439.36, 266.56], ["M9", 439.36, 272.56],
    ["M9", 482.56, 44.56], ["M9", 482.56, 50.56], ["M9", 482.56, 56.56],
    ["M9", 482.56, 130.96], ["M9", 482.56, 136.96], ["M9", 482.56, 142.96],
    ["M9", 482.56, 217.36], ["M9", 482.56, 223.36], ["M9", 482.56, 229.36],
    ["M9", 525.76, 7.36], ["M9", 525.76, 13.36],
    ["M9", 525.76, 87.76], ["M9", 525.76, 93.76], ["M9", 525.76, 99.76],
    ["M9", 525.76, 174.16], ["M9", 525.76, 180.16], ["M9", 525.76, 186.16],
    ["M9", 525.76, 260.56], ["M9", 525.76, 266.56], ["M9", 525.76, 272.56],
]
sources.VSS = [
    ["M9", 4.16, 41.36], ["M9", 4.16, 47.36], ["M9", 4.16, 53.36],
    ["M9", 4.16, 127.76], ["M9", 4.16, 133.76], ["M9", 4.16, 139.76],
    ["M9", 4.16, 214.16], ["M9", 4.16, 220.16], ["M9", 4.16, 226.16],
    ["M9", 47.36, 4.16], ["M9", 47.36, 10.16],
    ["M9", 47.36, 84.56], ["M9", 47.36, 90.56], ["M9", 47.36, 96.56],
    ["M9", 47.36, 170.96], ["M9", 47.36, 176.96], ["M9", 47.36, 182.96],
    ["M9", 47.36, 257.36], ["M9", 47.36, 263.36], ["M9", 47.36, 269.36],
    ["M9", 90.56, 41.36], ["M9", 90.56, 47.36], ["M9", 90.56, 53.36],
    ["M9", 90.56, 127.76], ["M9", 90.56, 133.76], ["M9", 90.56, 139.76],
    ["M9", 90.56, 214.16], ["M9", 90.56, 220.16], ["M9", 90.56, 226.16],
    ["M9", 133.76, 4.16], ["M9", 133.76, 10.16],
    ["M9", 133.76, 84.56], ["M9", 133.76, 90.56], ["M9", 133.76, 96.56],
    ["M9", 133.76, 170.96], ["M9", 133.76, 176.96], ["M9", 133.76, 182.96],
    ["M9", 133.76, 257.36], ["M9", 133.76, 263.36], ["M9", 133.76, 269.36],
    ["M9", 176.96, 41.36], ["M9", 176.96, 47.36], ["M9", 176.96, 53.36],
    ["M9", 176.96, 127.76], ["M9", 176.96, 133.76], ["M9", 176.96, 139.76],
    ["M9", 176.96, 214.16], ["M9", 176.96, 220.16], ["M9", 176.96, 226.16],
    ["M9", 220.16, 4.16], ["M9", 220.16, 10.16],
    ["M9", 220.16, 84.56], ["M9", 220.16, 90.56], ["M9", 220.16, 96.56],
    ["M9", 220.16, 170.96], ["M9", 220.16, 176.96], ["M9", 220.16, 182.96],
    ["M9", 220.16, 257.36], ["M9", 220.16, 263.36], ["M9", 220.16, 269.36],
    ["M9", 263.36, 41.36], ["M9", 263.36, 47.36], ["M9", 263.36, 53.36],
    ["M9", 263.36, 127.76], ["M9", 263.36, 133.76], ["M9", 263.36, 139.76],
    ["M9", 263.36, 214.16], ["M9", 263.36, 220.16], ["M9", 263.36, 226.16],
    ["M9", 306.56, 4.16], ["M9", 306.56, 10.16],
    ["M9", 306.56, 84.56], ["M9", 306.56, 90.56], ["M9", 306.56, 96.56],
    ["M9", 306.56, 170.96], ["M9", 306.56, 176.96], ["M9", 306.56, 182.96],
    ["M9", 306.56, 257.36], ["M9", 306.56, 263.36], ["M9", 306.56, 269.36],
    ["M9", 349.76, 41.36], ["M9", 349.76, 47.36], ["M9", 349.76, 53.36],
    ["M9", 349.76, 127.76], ["M9", 349.76, 133.76], ["M9", 349.76, 139.76],
    ["M9", 349.76, 214.16], ["M9", 349.76, 220.16], ["M9", 349.76, 226.16],
    ["M9", 392.96, 4.16], ["M9", 392.96, 10.16],
    ["M9", 392.96, 84.56], ["M9", 392.96, 90.56], ["M9", 392.96, 96.56],
    ["M9", 392.96, 170.96], ["M9", 392.96, 176.96], ["M9", 392.96, 182.96],
    ["M9", 392.96, 257.36], ["M9", 392.96, 263.36], ["M9", 392.96, 269.36],
    ["M9", 436.16, 41.36], ["M9", 436.16, 47.36], ["M9", 436.16, 53.36],
    ["M9", 436.16, 127.76], ["M9", 436.16, 133.76], ["M9", 436.16, 139.76],
    ["M9", 436.16, 214.16], ["M9", 436.16, 220.16], ["M9", 436.16, 226.16],
    ["M9", 479.36, 4.16], ["M9", 479.36, 10.16],
    ["M9", 479.36, 84.56], ["M9", 479.36, 90.56], ["M9", 479.36, 96.56],
    ["M9", 479.36, 170.96], ["M9", 479.36, 176.96], ["M9", 479.36, 182.96],
    ["M9", 479.36, 257.36], ["M9", 479.36, 263.36], ["M9", 479.36, 269.36],
    ["M9", 522.56, 41.36], ["M9", 522.56, 47.36], ["M9", 522.56, 53.36],
    ["M9", 522.56, 127.76], ["M9", 522.56, 133.76], ["M9", 522.56, 139.76],
    ["M9", 522.56, 214.16], ["M9", 522.56, 220.16], ["M9", 522.56, 226.16],
]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_south.u_access.ack", "u_south.u_reg_port.copy_ack", "u_south.u_reg_port.core_req", "u_south.u_table_init.copy_req"]
reason = "the four-phase request and acknowledge of the register port's core accesses and of the A_INIT copy, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins; both edges pass the reset synchronizer of their own domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "the RTL joins each top scan input to the first of a tile's chains; the tile's scan flops take it only with scan_en = 1, which func holds at 0, so in func nothing crosses (shift mode shifts the chains alone)"

[[crossing]]
scheme = "qualified"
from = ["u_south.u_access.rdata"]
to = ["u_south.u_reg_port.reg_rdata"]
reason = "read data held while the core's acknowledge is up; the register side takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_south.u_reg_port.copy_value"]
to = ["u_south.u_const_gen.a_i", "u_south.u_const_gen.a_r"]
reason = "the A_INIT copy, frozen while the copy request is up; the core takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_south.u_reg_port.core_write", "u_south.u_reg_port.core_addr", "u_south.u_reg_port.core_wbit"]
reason = "write flag, address and written bit held while the core request is up; the core uses them only once the synchronized request is high"
