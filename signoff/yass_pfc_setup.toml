# PORT BUDGETS
[[timing.port]]
name = ["fft*"]
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["s_axis*", "m_axis*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/$constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/${constraints}_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "pfc_antenna"
lef = "build/$partition/views/$partition.lef"
gds = "build/$partition/final.gds"
lib = { slow = "build/$partition/views/${partition}_slow.lib", typical = "build/$partition/views/${partition}_typical.lib", fast = "build/$partition/views/${partition}_fast.lib" }
report = "build/signoff/$partition/report.json"

# POWER
# The chip's bumps stand on a 50 um grid for each rail, from (25, 25) um for VDD and (50, 50) um for
# VSS. Each bump feeds the M9 straps of its rail under its 16 um pad, taken as points every 2 um along
# each strap. The register files count 2.0 mW each; the partition brings its own run's power, with its
# estimate banks in it.
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
# Sources written by scripts/bump_sources.py from build/yass_pfc/floorplan.def
sources.VDD = [
    ["M9", 22.56, 17.0], ["M9", 22.56, 19.0], ["M9", 22.56, 21.0], ["M9", 22.56, 23.0], ["M9", 22.56, 25.0], ["M9", 22.56, 27.0],
    ["M9", 22.56, 29.0], ["M9", 22.56, 31.0], ["M9", 22.56, 33.0], ["M9", 22.56, 67.0], ["M9", 22.56, 69.0], ["M9", 22.56, 71.0],
    ["M9", 22.56, 73.0], ["M9", 22.56, 75.0], ["M9", 22.56, 77.0], ["M9", 22.56, 79.0], ["M9", 22.56, 81.0], ["M9", 22.56, 83.0],
    ["M9", 22.56, 117.0], ["M9", 22.56, 119.0], ["M9", 22.56, 121.0], ["M9", 22.56, 123.0], ["M9", 22.56, 125.0], ["M9", 22.56, 127.0],
    ["M9", 22.56, 129.0], ["M9", 22.56, 131.0], ["M9", 22.56, 133.0], ["M9", 22.56, 167.0], ["M9", 22.56, 169.0], ["M9", 22.56, 171.0],
    ["M9", 22.56, 173.0], ["M9", 22.56, 175.0], ["M9", 72.56, 17.0], ["M9", 72.56, 19.0], ["M9", 72.56, 21.0], ["M9", 72.56, 23.0],
    ["M9", 72.56, 25.0], ["M9", 72.56, 27.0], ["M9", 72.56, 29.0], ["M9", 72.56, 31.0], ["M9", 72.56, 33.0], ["M9", 72.56, 67.0],
    ["M9", 72.56, 69.0], ["M9", 72.56, 71.0], ["M9", 72.56, 73.0], ["M9", 72.56, 75.0], ["M9", 72.56, 77.0], ["M9", 72.56, 79.0],
    ["M9", 72.56, 81.0], ["M9", 72.56, 83.0], ["M9", 72.56, 117.0], ["M9", 72.56, 119.0], ["M9", 72.56, 121.0], ["M9", 72.56, 123.0],
    ["M9", 72.56, 125.0], ["M9", 72.56, 127.0], ["M9", 72.56, 129.0], ["M9", 72.56, 131.0], ["M9", 72.56, 133.0], ["M9", 72.56, 167.0],
    ["M9", 72.56, 169.0], ["M9", 72.56, 171.0], ["M9", 72.56, 173.0], ["M9", 72.56, 175.0], ["M9", 122.56, 17.0], ["M9", 122.56, 19.0],
    ["M9", 122.56, 21.0], ["M9", 122.56, 23.0], ["M9", 122.56, 25.0], ["M9", 122.56, 27.0], ["M9", 122.56, 29.0], ["M9", 122.56, 31.0],
    ["M9", 122.56, 33.0], ["M9", 122.56, 67.0], ["M9", 122.56, 69.0], ["M9", 122.56, 71.0], ["M9", 122.56, 73.0], ["M9", 122.56, 75.0],
    ["M9", 122.56, 77.0], ["M9", 122.56, 79.0], ["M9", 122.56, 81.0], ["M9", 122.56, 83.0], ["M9", 122.56, 117.0], ["M9", 122.56, 119.0],
    ["M9", 122.56, 121.0], ["M9", 122.56, 123.0], ["M9", 122.56, 125.0], ["M9", 122.56, 127.0], ["M9", 122.56, 129.0], ["M9", 122.56, 131.0],
    ["M9", 122.56, 133.0], ["M9", 122.56, 167.0], ["M9", 122.56, 169.0], ["M9", 122.56, 171.0], ["M9", 122.56, 173.0], ["M9", 122.56, 175.0],
    ["M9", 172.56, 17.0], ["M9", 172.56, 19.0], ["M9", 172.56, 21.0], ["M9", 172.56, 23.0], ["M9", 172.56, 25.0], ["M9", 172.56, 27.0],
    ["M9", 172.56, 29.0], ["M9", 172.56, 31.0], ["M9", 172.56, 33.0], ["M9", 172.56, 67.0], ["M9", 172.56, 69.0], ["M9", 172.56, 71.0],
    ["M9", 172.56, 73.0], ["M9", 172.56, 75.0], ["M9", 172.56, 77.0], ["M9", 172.56, 79.0], ["M9", 172.56, 81.0], ["M9", 172.56, 83.0],
    ["M9", 172.56, 117.0], ["M9", 172.56, 119.0], ["M9", 172.56, 121.0], ["M9", 172.56, 123.0], ["M9", 172.56, 125.0], ["M9", 172.56, 127.0],
    ["M9", 172.56, 129.0], ["M9", 172.56, 131.0], ["M9", 172.56, 133.0], ["M9", 172.56, 167.0], ["M9", 172.56, 169.0], ["M9", 172.56, 171.0],
    ["M9", 172.56, 173.0], ["M9", 172.56, 175.0], ["M9", 222.56, 17.0], ["M9", 222.56, 19.0], ["M9", 222.56, 21.0], ["M9", 222.56, 23.0],
    ["M9", 222.56, 25.0], ["M9", 222.56, 27.0], ["M9", 222.56, 29.0], ["M9", 222.56, 31.0], ["M9", 222.56, 33.0], ["M9", 222.56, 67.0],
    ["M9", 222.56, 69.0], ["M9", 222.56, 71.0], ["M9", 222.56, 73.0], ["M9", 222.56, 75.0], ["M9", 222.56, 77.0], ["M9", 222.56, 79.0],
    ["M9", 222.56, 81.0], ["M9", 222.56, 83.0], ["M9", 222.56, 117.0], ["M9", 222.56, 119.0], ["M9", 222.56, 121.0], ["M9", 222.56, 123.0],
    ["M9", 222.56, 125.0], ["M9", 222.56, 127.0], ["M9", 222.56, 129.0], ["M9", 222.56, 131.0], ["M9", 222.56, 133.0], ["M9", 222.56, 167.0],
    ["M9", 222.56, 169.0], ["M9", 222.56, 171.0], ["M9", 222.56, 173.0], ["M9", 222.56, 175.0], ["M9", 272.56, 17.0], ["M9", 272.56, 19.0],
    ["M9", 272.56, 21.0], ["M9", 272.56, 23.0], ["M9", 272.56, 25.0], ["M9", 272.56, 27.0], ["M9", 272.56, 29.0], ["M9", 272.56, 31.0],
    ["M9", 272.56, 33.0], ["M9", 272.56, 67.0], ["M9", 272.56, 69.0], ["M9", 272.56, 71.0], ["M9", 272.56, 73.0], ["M9", 272.56, 75.0],
    ["M9", 272.56, 77.0], ["M9", 272.56, 79.0], ["M9", 272.56, 81.0], ["M9", 272.56, 83.0], ["M9", 272.56, 117.0], ["M9", 272.56, 119.0],
    ["M9", 272.56, 121.0], ["M9", 272.56, 123.0], ["M9", 272.56, 125.0], ["M9", 272.56, 127.0], ["M9", 272.56, 129.0], ["M9", 272.56, 131.0],
    ["M9", 272.56, 133.0], ["M9", 272.56, 167.0], ["M9", 272.56, 169.0], ["M9", 272.56, 171.0], ["M9", 272.56, 173.0], ["M9", 272.56, 175.0],
    ["M9", 322.56, 17.0], ["M9", 322.56, 19.0], ["M9", 322.56, 21.0], ["M9", 322.56, 23.0], ["M9", 322.56, 25.0], ["M9", 322.56, 27.0],
    ["M9", 322.56, 29.0], ["M9", 322.56, 31.0], ["M9", 322.56, 33.0], ["M9", 322.56, 67.0], ["M9", 322.56, 69.0], ["M9", 322.56, 71.0],
    ["M9", 322.56, 73.0], ["M9", 322.56, 75.0], ["M9", 322.56, 77.0], ["M9", 322.56, 79.0], ["M9", 322.56, 81.0], ["M9", 322.56, 83.0],
    ["M9", 322.56, 117.0], ["M9", 322.56, 119.0], ["M9", 322.56, 121.0], ["M9", 322.56, 123.0], ["M9", 322.56, 125.0], ["M9", 322.56, 127.0],
    ["M9", 322.56, 129.0], ["M9", 322.56, 131.0], ["M9", 322.56, 133.0], ["M9", 322.56, 167.0], ["M9", 322.56, 169.0], ["M9", 322.56, 171.0],
    ["M9", 322.56, 173.0], ["M9", 322.56, 175.0],
]
sources.VSS = [
    ["M9", 44.66, 42.0], ["M9", 44.66, 44.0], ["M9", 44.66, 46.0], ["M9", 44.66, 48.0], ["M9", 44.66, 50.0], ["M9", 44.66, 52.0],
    ["M9", 44.66, 54.0], ["M9", 44.66, 56.0], ["M9", 44.66, 58.0], ["M9", 44.66, 92.0], ["M9", 44.66, 94.0], ["M9", 44.66, 96.0],
    ["M9", 44.66, 98.0], ["M9", 44.66, 100.0], ["M9", 44.66, 102.0], ["M9", 44.66, 104.0], ["M9", 44.66, 106.0], ["M9", 44.66, 108.0],
    ["M9", 44.66, 142.0], ["M9", 44.66, 144.0], ["M9", 44.66, 146.0], ["M9", 44.66, 148.0], ["M9", 44.66, 150.0], ["M9", 44.66, 152.0],
    ["M9", 44.66, 154.0], ["M9", 44.66, 156.0], ["M9", 44.66, 158.0], ["M9", 57.16, 42.0], ["M9", 57.16, 44.0], ["M9", 57.16, 46.0],
    ["M9", 57.16, 48.0], ["M9", 57.16, 50.0], ["M9", 57.16, 52.0], ["M9", 57.16, 54.0], ["M9", 57.16, 56.0], ["M9", 57.16, 58.0],
    ["M9", 57.16, 92.0], ["M9", 57.16, 94.0], ["M9", 57.16, 96.0], ["M9", 57.16, 98.0], ["M9", 57.16, 100.0], ["M9", 57.16, 102.0],
    ["M9", 57.16, 104.0], ["M9", 57.16, 106.0], ["M9", 57.16, 108.0], ["M9", 57.16, 142.0], ["M9", 57.16, 144.0], ["M9", 57.16, 146.0],
    ["M9", 57.16, 148.0], ["M9", 57.16, 150.0], ["M9", 57.16, 152.0], ["M9", 57.16, 154.0], ["M9", 57.16, 156.0], ["M9", 57.16, 158.0],
    ["M9", 94.66, 42.0], ["M9", 94.66, 44.0], ["M9", 94.66, 46.0], ["M9", 94.66, 48.0], ["M9", 94.66, 50.0], ["M9", 94.66, 52.0],
    ["M9", 94.66, 54.0], ["M9", 94.66, 56.0], ["M9", 94.66, 58.0], ["M9", 94.66, 92.0], ["M9", 94.66, 94.0], ["M9", 94.66, 96.0],
    ["M9", 94.66, 98.0], ["M9", 94.66, 100.0], ["M9", 94.66, 102.0], ["M9", 94.66, 104.0], ["M9", 94.66, 106.0], ["M9", 94.66, 108.0],
    ["M9", 94.66, 142.0], ["M9", 94.66, 144.0], ["M9", 94.66, 146.0], ["M9", 94.66, 148.0], ["M9", 94.66, 150.0], ["M9", 94.66, 152.0],
    ["M9", 94.66, 154.0], ["M9", 94.66, 156.0], ["M9", 94.66, 158.0], ["M9", 107.16, 42.0], ["M9", 107.16, 44.0], ["M9", 107.16, 46.0],
    ["M9", 107.16, 48.0], ["M9", 107.16, 50.0], ["M9", 107.16, 52.0], ["M9", 107.16, 54.0], ["M9", 107.16, 56.0], ["M9", 107.16, 58.0],
    ["M9", 107.16, 92.0], ["M9", 107.16, 94.0], ["M9", 107.16, 96.0], ["M9", 107.16, 98.0], ["M9", 107.16, 100.0], ["M9", 107.16, 102.0],
    ["M9", 107.16, 104.0], ["M9", 107.16, 106.0], ["M9", 107.16, 108.0], ["M9", 107.16, 142.0], ["M9", 107.16, 144.0], ["M9", 107.16, 146.0],
    ["M9", 107.16, 148.0], ["M9", 107.16, 150.0], ["M9", 107.16, 152.0], ["M9", 107.16, 154.0], ["M9", 107.16, 156.0], ["M9", 107.16, 158.0],
    ["M9", 144.66, 42.0], ["M9", 144.66, 44.0], ["M9", 144.66, 46.0], ["M9", 144.66, 48.0], ["M9", 144.66, 50.0], ["M9", 144.66, 52.0],
    ["M9", 144.66, 54.0], ["M9", 144.66, 56.0], ["M9", 144.66, 58.0], ["M9", 144.66, 92.0], ["M9", 144.66, 94.0], ["M9", 144.66, 96.0],
    ["M9", 144.66, 98.0], ["M9", 144.66, 100.0], ["M9", 144.66, 102.0], ["M9", 144.66, 104.0], ["M9", 144.66, 106.0], ["M9", 144.66, 108.0],
    ["M9", 144.66, 142.0], ["M9", 144.66, 144.0], ["M9", 144.66, 146.0], ["M9", 144.66, 148.0], ["M9", 144.66, 150.0], ["M9", 144.66, 152.0],
    ["M9", 144.66, 154.0], ["M9", 144.66, 156.0], ["M9", 144.66, 158.0], ["M9", 157.16, 42.0], ["M9", 157.16, 44.0], ["M9", 157.16, 46.0],
    ["M9", 157.16, 48.0], ["M9", 157.16, 50.0], ["M9", 157.16, 52.0], ["M9", 157.16, 54.0], ["M9", 157.16, 56.0], ["M9", 157.16, 58.0],
    ["M9", 157.16, 92.0], ["M9", 157.16, 94.0], ["M9", 157.16, 96.0], ["M9", 157.16, 98.0], ["M9", 157.16, 100.0], ["M9", 157.16, 102.0],
    ["M9", 157.16, 104.0], ["M9", 157.16, 106.0], ["M9", 157.16, 108.0], ["M9", 157.16, 142.0], ["M9", 157.16, 144.0], ["M9", 157.16, 146.0],
    ["M9", 157.16, 148.0], ["M9", 157.16, 150.0], ["M9", 157.16, 152.0], ["M9", 157.16, 154.0], ["M9", 157.16, 156.0], ["M9", 157.16, 158.0],
    ["M9", 194.66, 42.0], ["M9", 194.66, 44.0], ["M9", 194.66, 46.0], ["M9", 194.66, 48.0], ["M9", 194.66, 50.0], ["M9", 194.66, 52.0],
    ["M9", 194.66, 54.0], ["M9", 194.66, 56.0], ["M9", 194.66, 58.0], ["M9", 194.66, 92.0], ["M9", 194.66, 94.0], ["M9", 194.66, 96.0],
    ["M9", 194.66, 98.0], ["M9", 194.66, 100.0], ["M9", 194.66, 102.0], ["M9", 194.66, 104.0], ["M9", 194.66, 106.0], ["M9", 194.66, 108.0],
    ["M9", 194.66, 142.0], ["M9", 194.66, 144.0], ["M9", 194.66, 146.0], ["M9", 194.66, 148.0], ["M9", 194.66, 150.0], ["M9", 194.66, 152.0],
    ["M9", 194.66, 154.0], ["M9", 194.66, 156.0], ["M9", 194.66, 158.0], ["M9", 207.16, 42.0], ["M9", 207.16, 44.0], ["M9", 207.16, 46.0],
    ["M9", 207.16, 48.0], ["M9", 207.16, 50.0], ["M9", 207.16, 52.0], ["M9", 207.16, 54.0], ["M9", 207.16, 56.0], ["M9", 207.16, 58.0],
    ["M9", 207.16, 92.0], ["M9", 207.16, 94.0], ["M9", 207.16, 96.0], ["M9", 207.16, 98.0], ["M9", 207.16, 100.0], ["M9", 207.16, 102.0],
    ["M9", 207.16, 104.0], ["M9", 207.16, 106.0], ["M9", 207.16, 108.0], ["M9", 207.16, 142.0], ["M9", 207.16, 144.0], ["M9", 207.16, 146.0],
    ["M9", 207.16, 148.0], ["M9", 207.16, 150.0], ["M9", 207.16, 152.0], ["M9", 207.16, 154.0], ["M9", 207.16, 156.0], ["M9", 207.16, 158.0],
    ["M9", 244.66, 42.0], ["M9", 244.66, 44.0], ["M9", 244.66, 46.0], ["M9", 244.66, 48.0], ["M9", 244.66, 50.0], ["M9", 244.66, 52.0],
    ["M9", 244.66, 54.0], ["M9", 244.66, 56.0], ["M9", 244.66, 58.0], ["M9", 244.66, 92.0], ["M9", 244.66, 94.0], ["M9", 244.66, 96.0],
    ["M9", 244.66, 98.0], ["M9", 244.66, 100.0], ["M9", 244.66, 102.0], ["M9", 244.66, 104.0], ["M9", 244.66, 106.0], ["M9", 244.66, 108.0],
    ["M9", 244.66, 142.0], ["M9", 244.66, 144.0], ["M9", 244.66, 146.0], ["M9", 244.66, 148.0], ["M9", 244.66, 150.0], ["M9", 244.66, 152.0],
    ["M9", 244.66, 154.0], ["M9", 244.66, 156.0], ["M9", 244.66, 158.0], ["M9", 257.16, 42.0], ["M9", 257.16, 44.0], ["M9", 257.16, 46.0],
    ["M9", 257.16, 48.0], ["M9", 257.16, 50.0], ["M9", 257.16, 52.0], ["M9", 257.16, 54.0], ["M9", 257.16, 56.0], ["M9", 257.16, 58.0],
    ["M9", 257.16, 92.0], ["M9", 257.16, 94.0], ["M9", 257.16, 96.0], ["M9", 257.16, 98.0], ["M9", 257.16, 100.0], ["M9", 257.16, 102.0],
    ["M9", 257.16, 104.0], ["M9", 257.16, 106.0], ["M9", 257.16, 108.0], ["M9", 257.16, 142.0], ["M9", 257.16, 144.0], ["M9", 257.16, 146.0],
    ["M9", 257.16, 148.0], ["M9", 257.16, 150.0], ["M9", 257.16, 152.0], ["M9", 257.16, 154.0], ["M9", 257.16, 156.0], ["M9", 257.16, 158.0],
    ["M9", 294.66, 42.0], ["M9", 294.66, 44.0], ["M9", 294.66, 46.0], ["M9", 294.66, 48.0], ["M9", 294.66, 50.0], ["M9", 294.66, 52.0],
    ["M9", 294.66, 54.0], ["M9", 294.66, 56.0], ["M9", 294.66, 58.0], ["M9", 294.66, 92.0], ["M9", 294.66, 94.0], ["M9", 294.66, 96.0],
    ["M9", 294.66, 98.0], ["M9", 294.66, 100.0], ["M9", 294.66, 102.0], ["M9", 294.66, 104.0], ["M9", 294.66, 106.0], ["M9", 294.66, 108.0],
    ["M9", 294.66, 142.0], ["M9", 294.66, 144.0], ["M9", 294.66, 146.0], ["M9", 294.66, 148.0], ["M9", 294.66, 150.0], ["M9", 294.66, 152.0],
    ["M9", 294.66, 154.0], ["M9", 294.66, 156.0], ["M9", 294.66, 158.0], ["M9", 307.16, 42.0], ["M9", 307.16, 44.0], ["M9", 307.16, 46.0],
    ["M9", 307.16, 48.0], ["M9", 307.16, 50.0], ["M9", 307.16, 52.0], ["M9", 307.16, 54.0], ["M9", 307.16, 56.0], ["M9", 307.16, 58.0],
    ["M9", 307.16, 92.0], ["M9", 307.16, 94.0], ["M9", 307.16, 96.0], ["M9", 307.16, 98.0], ["M9", 307.16, 100.0], ["M9", 307.16, 102.0],
    ["M9", 307.16, 104.0], ["M9", 307.16, 106.0], ["M9", 307.16, 108.0], ["M9", 307.16, 142.0], ["M9", 307.16, 144.0], ["M9", 307.16, 146.0],
    ["M9", 307.16, 148.0], ["M9", 307.16, 150.0], ["M9", 307.16, 152.0], ["M9", 307.16, 154.0], ["M9", 307.16, 156.0], ["M9", 307.16, 158.0],
    ["M9", 344.66, 42.0], ["M9", 344.66, 44.0], ["M9", 344.66, 46.0], ["M9", 344.66, 48.0], ["M9", 344.66, 50.0], ["M9", 344.66, 52.0],
    ["M9", 344.66, 54.0], ["M9", 344.66, 56.0], ["M9", 344.66, 58.0], ["M9", 344.66, 92.0], ["M9", 344.66, 94.0], ["M9", 344.66, 96.0],
    ["M9", 344.66, 98.0], ["M9", 344.66, 100.0], ["M9", 344.66, 102.0], ["M9", 344.66, 104.0], ["M9", 344.66, 106.0], ["M9", 344.66, 108.0],
    ["M9", 344.66, 142.0], ["M9", 344.66, 144.0], ["M9", 344.66, 146.0], ["M9", 344.66, 148.0], ["M9", 344.66, 150.0], ["M9", 344.66, 152.0],
    ["M9", 344.66, 154.0], ["M9", 344.66, 156.0], ["M9", 344.66, 158.0],
]

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into both domains by its own reset synchronizer"

# CONFIGURATION HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_config_mac.request", "u_config_core.acknowledge"]
reason = "request and acknowledge toggles of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_config_mac.cross_*"]
reason = "crossing register, held from the request toggle until the acknowledge returns"

# RESULT FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_gray", "u_result_fifo.read_gray"]
reason = "Gray-coded packet counts of the result FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.slot*"]
reason = "packet slots, written whole before the write count that publishes them"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "s_axis_tdata[16]", "s_axis_tdata[17]", "s_axis_tdata[18]", "s_axis_tdata[19]", "s_axis_tdata[20]", "s_axis_tdata[21]", "s_axis_tdata[22]", "s_axis_tdata[23]",
    "s_axis_tdata[24]", "s_axis_tdata[25]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]",
    "s_axis_tdata[48]", "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]",
    "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]",
]
reason = "a configuration beat ignores bits 63 to 48, and no register field reaches above bit 15, so bits 31 to 16 are ignored as well (interface specification, Configuration, Packets and Registers)"

[[inserted]]
hold = { scan_en = 0, "u_antenna*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after the floorplan and stitched by location after placement; chains 0 to 7 are stitched through the partitions' scan inputs, which the RTL ties low and which reach only the scan inputs of the partitions' flops, unread while scan_en is low"

# MUTANTS
[[mutants.keep]]
module = "pfc_antenna"
reason = "a hardened partition: its mutants are drawn and caught by its own bench at its own level"
