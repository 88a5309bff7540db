include = "signoff/host_lookup.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Bumps on a 50 um pitch for each rail, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um.
# Each feeds its rail's two M9 straps under a 16 um pad, at four points on each strap.
[power]
sources.VDD = [
  # bump at (25, 25)
  ["M9", 20.0, 19.0], ["M9", 20.0, 23.0], ["M9", 20.0, 27.0], ["M9", 20.0, 31.0], ["M9", 30.0, 19.0], ["M9", 30.0, 23.0], ["M9", 30.0, 27.0], ["M9", 30.0, 31.0],
  # bump at (25, 75)
  ["M9", 20.0, 69.0], ["M9", 20.0, 73.0], ["M9", 20.0, 77.0], ["M9", 20.0, 81.0], ["M9", 30.0, 69.0], ["M9", 30.0, 73.0], ["M9", 30.0, 77.0], ["M9", 30.0, 81.0],
  # bump at (25, 125)
  ["M9", 20.0, 119.0], ["M9", 20.0, 123.0], ["M9", 20.0, 127.0], ["M9", 20.0, 131.0], ["M9", 30.0, 119.0], ["M9", 30.0, 123.0], ["M9", 30.0, 127.0], ["M9", 30.0, 131.0],
  # bump at (75, 25)
  ["M9", 70.0, 19.0], ["M9", 70.0, 23.0], ["M9", 70.0, 27.0], ["M9", 70.0, 31.0], ["M9", 80.0, 19.0], ["M9", 80.0, 23.0], ["M9", 80.0, 27.0], ["M9", 80.0, 31.0],
  # bump at (75, 75)
  ["M9", 70.0, 69.0], ["M9", 70.0, 73.0], ["M9", 70.0, 77.0], ["M9", 70.0, 81.0], ["M9", 80.0, 69.0], ["M9", 80.0, 73.0], ["M9", 80.0, 77.0], ["M9", 80.0, 81.0],
  # bump at (75, 125)
  ["M9", 70.0, 119.0], ["M9", 70.0, 123.0], ["M9", 70.0, 127.0], ["M9", 70.0, 131.0], ["M9", 80.0, 119.0], ["M9", 80.0, 123.0], ["M9", 80.0, 127.0], ["M9", 80.0, 131.0],
  # bump at (125, 25)
  ["M9", 120.0, 19.0], ["M9", 120.0, 23.0], ["M9", 120.0, 27.0], ["M9", 120.0, 31.0], ["M9", 130.0, 19.0], ["M9", 130.0, 23.0], ["M9", 130.0, 27.0], ["M9", 130.0, 31.0],
  # bump at (125, 75)
  ["M9", 120.0, 69.0], ["M9", 120.0, 73.0], ["M9", 120.0, 77.0], ["M9", 120.0, 81.0], ["M9", 130.0, 69.0], ["M9", 130.0, 73.0], ["M9", 130.0, 77.0], ["M9", 130.0, 81.0],
  # bump at (125, 125)
  ["M9", 120.0, 119.0], ["M9", 120.0, 123.0], ["M9", 120.0, 127.0], ["M9", 120.0, 131.0], ["M9", 130.0, 119.0], ["M9", 130.0, 123.0], ["M9", 130.0, 127.0], ["M9", 130.0, 131.0],
]
sources.VSS = [
  # bump at (50, 50)
  ["M9", 45.0, 44.0], ["M9", 45.0, 48.0], ["M9", 45.0, 52.0], ["M9", 45.0, 56.0], ["M9", 55.0, 44.0], ["M9", 55.0, 48.0], ["M9", 55.0, 52.0], ["M9", 55.0, 56.0],
  # bump at (50, 100)
  ["M9", 45.0, 94.0], ["M9", 45.0, 98.0], ["M9", 45.0, 102.0], ["M9", 45.0, 106.0], ["M9", 55.0, 94.0], ["M9", 55.0, 98.0], ["M9", 55.0, 102.0], ["M9", 55.0, 106.0],
  # bump at (50, 150)
  ["M9", 45.0, 144.0], ["M9", 45.0, 148.0], ["M9", 45.0, 152.0], ["M9", 55.0, 144.0], ["M9", 55.0, 148.0], ["M9", 55.0, 152.0],
  # bump at (100, 50)
  ["M9", 95.0, 44.0], ["M9", 95.0, 48.0], ["M9", 95.0, 52.0], ["M9", 95.0, 56.0], ["M9", 105.0, 44.0], ["M9", 105.0, 48.0], ["M9", 105.0, 52.0], ["M9", 105.0, 56.0],
  # bump at (100, 100)
  ["M9", 95.0, 94.0], ["M9", 95.0, 98.0], ["M9", 95.0, 102.0], ["M9", 95.0, 106.0], ["M9", 105.0, 94.0], ["M9", 105.0, 98.0], ["M9", 105.0, 102.0], ["M9", 105.0, 106.0],
  # bump at (100, 150)
  ["M9", 95.0, 144.0], ["M9", 95.0, 148.0], ["M9", 95.0, 152.0], ["M9", 105.0, 144.0], ["M9", 105.0, 148.0], ["M9", 105.0, 152.0],
  # bump at (150, 50)
  ["M9", 145.0, 44.0], ["M9", 145.0, 48.0], ["M9", 145.0, 52.0], ["M9", 145.0, 56.0], ["M9", 155.0, 44.0], ["M9", 155.0, 48.0], ["M9", 155.0, 52.0], ["M9", 155.0, 56.0],
  # bump at (150, 100)
  ["M9", 145.0, 94.0], ["M9", 145.0, 98.0], ["M9", 145.0, 102.0], ["M9", 145.0, 106.0], ["M9", 155.0, 94.0], ["M9", 155.0, 98.0], ["M9", 155.0, 102.0], ["M9", 155.0, 106.0],
  # bump at (150, 150)
  ["M9", 145.0, 144.0], ["M9", 145.0, 148.0], ["M9", 145.0, 152.0], ["M9", 155.0, 144.0], ["M9", 155.0, 148.0], ["M9", 155.0, 152.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is low in operation"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, synchronized by u_core_reset"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "TAP reset pin, synchronized by u_tap_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_req", "u_mbist.start_ack", "u_mbist.status_done"]
modes = ["func", "mbist"]
reason = "MBIST start request, its acknowledgement and done, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.g_status*.failed", "u_mbist.g_status*.first_fail_address"]
modes = ["func", "mbist"]
reason = "MBIST status, held still while done is high and copied by tck on the first synchronized done"

[routing]
top_layer = "M7"
top_supply_layer = "M9"
