# Fit tile sign-off
include = "signoff/vtx_tile.limits.toml"
design = "designs/vtx_tile.json"

[files]
synth = "build/vtx_tile/synth/synth.v"
def = "build/vtx_tile/final/vtx_tile.def"
gds = "build/vtx_tile/final/vtx_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_tile.shift.sdc"]

# Scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched by the layout flow"

# Pair framing is counted in the tile
[[allow]]
what = "unread_input"
names = ["feed_last"]
reason = "the feed port counts the six beats of a pair itself, so the last-beat flag of the shared feed bus is not needed inside the tile"

# Tile port budgets: registered pins, 600 ps outside from the spine register
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Supply feed where the top's M7 straps, 10.8 um apart, cross the tile's M6 supply pins
[power]
sources.VDD = [
  ["M6", 5.4, 1.977], ["M6", 16.2, 1.977], ["M6", 27.0, 1.977], ["M6", 37.8, 1.977], ["M6", 48.6, 1.977], ["M6", 59.4, 1.977], ["M6", 70.2, 1.977], ["M6", 81.0, 1.977], ["M6", 91.8, 1.977], ["M6", 102.6, 1.977], ["M6", 113.4, 1.977], ["M6", 124.2, 1.977], ["M6", 135.0, 1.977],
  ["M6", 5.4, 7.377], ["M6", 16.2, 7.377], ["M6", 27.0, 7.377], ["M6", 37.8, 7.377], ["M6", 48.6, 7.377], ["M6", 59.4, 7.377], ["M6", 70.2, 7.377], ["M6", 81.0, 7.377], ["M6", 91.8, 7.377], ["M6", 102.6, 7.377], ["M6", 113.4, 7.377], ["M6", 124.2, 7.377], ["M6", 135.0, 7.377],
  ["M6", 5.4, 12.777], ["M6", 16.2, 12.777], ["M6", 27.0, 12.777], ["M6", 37.8, 12.777], ["M6", 48.6, 12.777], ["M6", 59.4, 12.777], ["M6", 70.2, 12.777], ["M6", 81.0, 12.777], ["M6", 91.8, 12.777], ["M6", 102.6, 12.777], ["M6", 113.4, 12.777], ["M6", 124.2, 12.777], ["M6", 135.0, 12.777],
  ["M6", 5.4, 18.177], ["M6", 16.2, 18.177], ["M6", 27.0, 18.177], ["M6", 37.8, 18.177], ["M6", 48.6, 18.177], ["M6", 59.4, 18.177], ["M6", 70.2, 18.177], ["M6", 81.0, 18.177], ["M6", 91.8, 18.177], ["M6", 102.6, 18.177], ["M6", 113.4, 18.177], ["M6", 124.2, 18.177], ["M6", 135.0, 18.177],
  ["M6", 5.4, 23.577], ["M6", 16.2, 23.577], ["M6", 27.0, 23.577], ["M6", 37.8, 23.577], ["M6", 48.6, 23.577], ["M6", 59.4, 23.577], ["M6", 70.2, 23.577], ["M6", 81.0, 23.577], ["M6", 91.8, 23.577], ["M6", 102.6, 23.577], ["M6", 113.4, 23.577], ["M6", 124.2, 23.577], ["M6", 135.0, 23.577],
  ["M6", 5.4, 28.977], ["M6", 16.2, 28.977], ["M6", 27.0, 28.977], ["M6", 37.8, 28.977], ["M6", 48.6, 28.977], ["M6", 59.4, 28.977], ["M6", 70.2, 28.977], ["M6", 81.0, 28.977], ["M6", 91.8, 28.977], ["M6", 102.6, 28.977], ["M6", 113.4, 28.977], ["M6", 124.2, 28.977], ["M6", 135.0, 28.977],
  ["M6", 5.4, 34.377], ["M6", 16.2, 34.377], ["M6", 27.0, 34.377], ["M6", 37.8, 34.377], ["M6", 48.6, 34.377], ["M6", 59.4, 34.377], ["M6", 70.2, 34.377], ["M6", 81.0, 34.377], ["M6", 91.8, 34.377], ["M6", 102.6, 34.377], ["M6", 113.4, 34.377], ["M6", 124.2, 34.377], ["M6", 135.0, 34.377],
  ["M6", 5.4, 39.777], ["M6", 16.2, 39.777], ["M6", 27.0, 39.777], ["M6", 37.8, 39.777], ["M6", 48.6, 39.777], ["M6", 59.4, 39.777], ["M6", 70.2, 39.777], ["M6", 81.0, 39.777], ["M6", 91.8, 39.777], ["M6", 102.6, 39.777], ["M6", 113.4, 39.777], ["M6", 124.2, 39.777], ["M6", 135.0, 39.777],
  ["M6", 5.4, 45.177], ["M6", 16.2, 45.177], ["M6", 27.0, 45.177], ["M6", 37.8, 45.177], ["M6", 48.6, 45.177], ["M6", 59.4, 45.177], ["M6", 70.2, 45.177], ["M6", 81.0, 45.177], ["M6", 91.8, 45.177], ["M6", 102.6, 45.177], ["M6", 113.4, 45.177], ["M6", 124.2, 45.177], ["M6", 135.0, 45.177],
  ["M6", 5.4, 50.577], ["M6", 16.2, 50.577], ["M6", 27.0, 50.577], ["M6", 37.8, 50.577], ["M6", 48.6, 50.577], ["M6", 59.4, 50.577], ["M6", 70.2, 50.577], ["M6", 81.0, 50.577], ["M6", 91.8, 50.577], ["M6", 102.6, 50.577], ["M6", 113.4, 50.577], ["M6", 124.2, 50.577], ["M6", 135.0, 50.577],
  ["M6", 5.4, 55.977], ["M6", 16.2, 55.977], ["M6", 27.0, 55.977], ["M6", 37.8, 55.977], ["M6", 48.6, 55.977], ["M6", 59.4, 55.977], ["M6", 70.2, 55.977], ["M6", 81.0, 55.977], ["M6", 91.8, 55.977], ["M6", 102.6, 55.977], ["M6", 113.4, 55.977], ["M6", 124.2, 55.977], ["M6", 135.0, 55.977],
  ["M6", 5.4, 61.377], ["M6", 16.2, 61.377], ["M6", 27.0, 61.377], ["M6", 37.8, 61.377], ["M6", 48.6, 61.377], ["M6", 59.4, 61.377], ["M6", 70.2, 61.377], ["M6", 81.0, 61.377], ["M6", 91.8, 61.377], ["M6", 102.6, 61.377], ["M6", 113.4, 61.377], ["M6", 124.2, 61.377], ["M6", 135.0, 61.377],
  ["M6", 5.4, 66.777], ["M6", 16.2, 66.777], ["M6", 27.0, 66.777], ["M6", 37.8, 66.777], ["M6", 48.6, 66.777], ["M6", 59.4, 66.777], ["M6", 70.2, 66.777], ["M6", 81.0, 66.777], ["M6", 91.8, 66.777], ["M6", 102.6, 66.777], ["M6", 113.4, 66.777], ["M6", 124.2, 66.777], ["M6", 135.0, 66.777],
]
sources.VSS = [
  ["M6", 5.4, 1.593], ["M6", 16.2, 1.593], ["M6", 27.0, 1.593], ["M6", 37.8, 1.593], ["M6", 48.6, 1.593], ["M6", 59.4, 1.593], ["M6", 70.2, 1.593], ["M6", 81.0, 1.593], ["M6", 91.8, 1.593], ["M6", 102.6, 1.593], ["M6", 113.4, 1.593], ["M6", 124.2, 1.593], ["M6", 135.0, 1.593],
  ["M6", 5.4, 6.993], ["M6", 16.2, 6.993], ["M6", 27.0, 6.993], ["M6", 37.8, 6.993], ["M6", 48.6, 6.993], ["M6", 59.4, 6.993], ["M6", 70.2, 6.993], ["M6", 81.0, 6.993], ["M6", 91.8, 6.993], ["M6", 102.6, 6.993], ["M6", 113.4, 6.993], ["M6", 124.2, 6.993], ["M6", 135.0, 6.993],
  ["M6", 5.4, 12.393], ["M6", 16.2, 12.393], ["M6", 27.0, 12.393], ["M6", 37.8, 12.393], ["M6", 48.6, 12.393], ["M6", 59.4, 12.393], ["M6", 70.2, 12.393], ["M6", 81.0, 12.393], ["M6", 91.8, 12.393], ["M6", 102.6, 12.393], ["M6", 113.4, 12.393], ["M6", 124.2, 12.393], ["M6", 135.0, 12.393],
  ["M6", 5.4, 17.793], ["M6", 16.2, 17.793], ["M6", 27.0, 17.793], ["M6", 37.8, 17.793], ["M6", 48.6, 17.793], ["M6", 59.4, 17.793], ["M6", 70.2, 17.793], ["M6", 81.0, 17.793], ["M6", 91.8, 17.793], ["M6", 102.6, 17.793], ["M6", 113.4, 17.793], ["M6", 124.2, 17.793], ["M6", 135.0, 17.793],
  ["M6", 5.4, 23.193], ["M6", 16.2, 23.193], ["M6", 27.0, 23.193], ["M6", 37.8, 23.193], ["M6", 48.6, 23.193], ["M6", 59.4, 23.193], ["M6", 70.2, 23.193], ["M6", 81.0, 23.193], ["M6", 91.8, 23.193], ["M6", 102.6, 23.193], ["M6", 113.4, 23.193], ["M6", 124.2, 23.193], ["M6", 135.0, 23.193],
  ["M6", 5.4, 28.593], ["M6", 16.2, 28.593], ["M6", 27.0, 28.593], ["M6", 37.8, 28.593], ["M6", 48.6, 28.593], ["M6", 59.4, 28.593], ["M6", 70.2, 28.593], ["M6", 81.0, 28.593], ["M6", 91.8, 28.593], ["M6", 102.6, 28.593], ["M6", 113.4, 28.593], ["M6", 124.2, 28.593], ["M6", 135.0, 28.593],
  ["M6", 5.4, 33.993], ["M6", 16.2, 33.993], ["M6", 27.0, 33.993], ["M6", 37.8, 33.993], ["M6", 48.6, 33.993], ["M6", 59.4, 33.993], ["M6", 70.2, 33.993], ["M6", 81.0, 33.993], ["M6", 91.8, 33.993], ["M6", 102.6, 33.993], ["M6", 113.4, 33.993], ["M6", 124.2, 33.993], ["M6", 135.0, 33.993],
  ["M6", 5.4, 39.393], ["M6", 16.2, 39.393], ["M6", 27.0, 39.393], ["M6", 37.8, 39.393], ["M6", 48.6, 39.393], ["M6", 59.4, 39.393], ["M6", 70.2, 39.393], ["M6", 81.0, 39.393], ["M6", 91.8, 39.393], ["M6", 102.6, 39.393], ["M6", 113.4, 39.393], ["M6", 124.2, 39.393], ["M6", 135.0, 39.393],
  ["M6", 5.4, 44.793], ["M6", 16.2, 44.793], ["M6", 27.0, 44.793], ["M6", 37.8, 44.793], ["M6", 48.6, 44.793], ["M6", 59.4, 44.793], ["M6", 70.2, 44.793], ["M6", 81.0, 44.793], ["M6", 91.8, 44.793], ["M6", 102.6, 44.793], ["M6", 113.4, 44.793], ["M6", 124.2, 44.793], ["M6", 135.0, 44.793],
  ["M6", 5.4, 50.193], ["M6", 16.2, 50.193], ["M6", 27.0, 50.193], ["M6", 37.8, 50.193], ["M6", 48.6, 50.193], ["M6", 59.4, 50.193], ["M6", 70.2, 50.193], ["M6", 81.0, 50.193], ["M6", 91.8, 50.193], ["M6", 102.6, 50.193], ["M6", 113.4, 50.193], ["M6", 124.2, 50.193], ["M6", 135.0, 50.193],
  ["M6", 5.4, 55.593], ["M6", 16.2, 55.593], ["M6", 27.0, 55.593], ["M6", 37.8, 55.593], ["M6", 48.6, 55.593], ["M6", 59.4, 55.593], ["M6", 70.2, 55.593], ["M6", 81.0, 55.593], ["M6", 91.8, 55.593], ["M6", 102.6, 55.593], ["M6", 113.4, 55.593], ["M6", 124.2, 55.593], ["M6", 135.0, 55.593],
  ["M6", 5.4, 60.993], ["M6", 16.2, 60.993], ["M6", 27.0, 60.993], ["M6", 37.8, 60.993], ["M6", 48.6, 60.993], ["M6", 59.4, 60.993], ["M6", 70.2, 60.993], ["M6", 81.0, 60.993], ["M6", 91.8, 60.993], ["M6", 102.6, 60.993], ["M6", 113.4, 60.993], ["M6", 124.2, 60.993], ["M6", 135.0, 60.993],
  ["M6", 5.4, 66.393], ["M6", 16.2, 66.393], ["M6", 27.0, 66.393], ["M6", 37.8, 66.393], ["M6", 48.6, 66.393], ["M6", 59.4, 66.393], ["M6", 70.2, 66.393], ["M6", 81.0, 66.393], ["M6", 91.8, 66.393], ["M6", 102.6, 66.393], ["M6", 113.4, 66.393], ["M6", 124.2, 66.393], ["M6", 135.0, 66.393],
]
