# Top settings that hold before and after the late ECO

[[mode]]
name = "func"
sdc = ["constraints/l1i_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1i_top.shift.sdc"]

# Every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Ready outputs get the budget of their interface's inputs
[[timing.port]]
name = ["fill_ready", "inv_ready"]
modes = ["func"]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["fetch_req_ready"]
modes = ["func"]
output_ns = [0.0, 0.560]

# Scan ports at half the period of their chain's clock, test controls held by
# case analysis in functional mode. The functional constraints check only the
# scan ports' hold, since their data moves in shift alone.
[[timing.port]]
name = ["scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

# Shift: every port at half the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The core's bump pads of 16 um stand on every second M9 pair of the top's mesh,
# in two rows over the SRAM band along each long edge and in rows up to 50 um
# apart in the spine, with the rails alternating. Each pad is given as points
# along its M9 strap. The table below is generated from the pdn stage's database
# by openroad -python -no_init -exit signoff/bumps.py build/l1i_top/pdn.odb.
[power]
sources.VDD = [
  ["M9", 17.424, 5.170], ["M9", 17.424, 6.970], ["M9", 17.424, 8.770], ["M9", 17.424, 10.570], ["M9", 17.424, 12.370],
  ["M9", 17.424, 14.170], ["M9", 17.424, 15.970], ["M9", 67.424, 5.170], ["M9", 67.424, 6.970], ["M9", 67.424, 8.770],
  ["M9", 67.424, 10.570], ["M9", 67.424, 12.370], ["M9", 67.424, 14.170], ["M9", 67.424, 15.970], ["M9", 117.424, 5.170],
  ["M9", 117.424, 6.970], ["M9", 117.424, 8.770], ["M9", 117.424, 10.570], ["M9", 117.424, 12.370], ["M9", 117.424, 14.170],
  ["M9", 117.424, 15.970], ["M9", 167.424, 5.170], ["M9", 167.424, 6.970], ["M9", 167.424, 8.770], ["M9", 167.424, 10.570],
  ["M9", 167.424, 12.370], ["M9", 167.424, 14.170], ["M9", 167.424, 15.970], ["M9", 217.424, 5.170], ["M9", 217.424, 6.970],
  ["M9", 217.424, 8.770], ["M9", 217.424, 10.570], ["M9", 217.424, 12.370], ["M9", 217.424, 14.170], ["M9", 217.424, 15.970],
  ["M9", 267.424, 5.170], ["M9", 267.424, 6.970], ["M9", 267.424, 8.770], ["M9", 267.424, 10.570], ["M9", 267.424, 12.370],
  ["M9", 267.424, 14.170], ["M9", 267.424, 15.970], ["M9", 317.424, 5.170], ["M9", 317.424, 6.970], ["M9", 317.424, 8.770],
  ["M9", 317.424, 10.570], ["M9", 317.424, 12.370], ["M9", 317.424, 14.170], ["M9", 317.424, 15.970], ["M9", 367.424, 5.170],
  ["M9", 367.424, 6.970], ["M9", 367.424, 8.770], ["M9", 367.424, 10.570], ["M9", 367.424, 12.370], ["M9", 367.424, 14.170],
  ["M9", 367.424, 15.970], ["M9", 417.424, 5.170], ["M9", 417.424, 6.970], ["M9", 417.424, 8.770], ["M9", 417.424, 10.570],
  ["M9", 417.424, 12.370], ["M9", 417.424, 14.170], ["M9", 417.424, 15.970], ["M9", 467.424, 5.170], ["M9", 467.424, 6.970],
  ["M9", 467.424, 8.770], ["M9", 467.424, 10.570], ["M9", 467.424, 12.370], ["M9", 467.424, 14.170], ["M9", 467.424, 15.970],
  ["M9", 517.424, 5.170], ["M9", 517.424, 6.970], ["M9", 517.424, 8.770], ["M9", 517.424, 10.570], ["M9", 517.424, 12.370],
  ["M9", 517.424, 14.170], ["M9", 517.424, 15.970], ["M9", 42.424, 26.570], ["M9", 42.424, 28.370], ["M9", 42.424, 30.170],
  ["M9", 42.424, 31.970], ["M9", 42.424, 33.770], ["M9", 42.424, 35.570], ["M9", 42.424, 37.370], ["M9", 42.424, 39.170],
  ["M9", 42.424, 40.970], ["M9", 92.424, 26.570], ["M9", 92.424, 28.370], ["M9", 92.424, 30.170], ["M9", 92.424, 31.970],
  ["M9", 92.424, 33.770], ["M9", 92.424, 35.570], ["M9", 92.424, 37.370], ["M9", 92.424, 39.170], ["M9", 92.424, 40.970],
  ["M9", 142.424, 26.570], ["M9", 142.424, 28.370], ["M9", 142.424, 30.170], ["M9", 142.424, 31.970], ["M9", 142.424, 33.770],
  ["M9", 142.424, 35.570], ["M9", 142.424, 37.370], ["M9", 142.424, 39.170], ["M9", 142.424, 40.970], ["M9", 192.424, 26.570],
  ["M9", 192.424, 28.370], ["M9", 192.424, 30.170], ["M9", 192.424, 31.970], ["M9", 192.424, 33.770], ["M9", 192.424, 35.570],
  ["M9", 192.424, 37.370], ["M9", 192.424, 39.170], ["M9", 192.424, 40.970], ["M9", 242.424, 26.570], ["M9", 242.424, 28.370],
  ["M9", 242.424, 30.170], ["M9", 242.424, 31.970], ["M9", 242.424, 33.770], ["M9", 242.424, 35.570], ["M9", 242.424, 37.370],
  ["M9", 242.424, 39.170], ["M9", 242.424, 40.970], ["M9", 292.424, 26.570], ["M9", 292.424, 28.370], ["M9", 292.424, 30.170],
  ["M9", 292.424, 31.970], ["M9", 292.424, 33.770], ["M9", 292.424, 35.570], ["M9", 292.424, 37.370], ["M9", 292.424, 39.170],
  ["M9", 292.424, 40.970], ["M9", 342.424, 26.570], ["M9", 342.424, 28.370], ["M9", 342.424, 30.170], ["M9", 342.424, 31.970],
  ["M9", 342.424, 33.770], ["M9", 342.424, 35.570], ["M9", 342.424, 37.370], ["M9", 342.424, 39.170], ["M9", 342.424, 40.970],
  ["M9", 392.424, 26.570], ["M9", 392.424, 28.370], ["M9", 392.424, 30.170], ["M9", 392.424, 31.970], ["M9", 392.424, 33.770],
  ["M9", 392.424, 35.570], ["M9", 392.424, 37.370], ["M9", 392.424, 39.170], ["M9", 392.424, 40.970], ["M9", 442.424, 26.570],
  ["M9", 442.424, 28.370], ["M9", 442.424, 30.170], ["M9", 442.424, 31.970], ["M9", 442.424, 33.770], ["M9", 442.424, 35.570],
  ["M9", 442.424, 37.370], ["M9", 442.424, 39.170], ["M9", 442.424, 40.970], ["M9", 492.424, 26.570], ["M9", 492.424, 28.370],
  ["M9", 492.424, 30.170], ["M9", 492.424, 31.970], ["M9", 492.424, 33.770], ["M9", 492.424, 35.570], ["M9", 492.424, 37.370],
  ["M9", 492.424, 39.170], ["M9", 492.424, 40.970], ["M9", 17.424, 65.440], ["M9", 17.424, 67.240], ["M9", 17.424, 69.040],
  ["M9", 17.424, 70.840], ["M9", 17.424, 72.640], ["M9", 17.424, 74.440], ["M9", 17.424, 76.240], ["M9", 17.424, 78.040],
  ["M9", 17.424, 79.840], ["M9", 67.424, 65.440], ["M9", 67.424, 67.240], ["M9", 67.424, 69.040], ["M9", 67.424, 70.840],
  ["M9", 67.424, 72.640], ["M9", 67.424, 74.440], ["M9", 67.424, 76.240], ["M9", 67.424, 78.040], ["M9", 67.424, 79.840],
  ["M9", 117.424, 65.440], ["M9", 117.424, 67.240], ["M9", 117.424, 69.040], ["M9", 117.424, 70.840], ["M9", 117.424, 72.640],
  ["M9", 117.424, 74.440], ["M9", 117.424, 76.240], ["M9", 117.424, 78.040], ["M9", 117.424, 79.840], ["M9", 167.424, 65.440],
  ["M9", 167.424, 67.240], ["M9", 167.424, 69.040], ["M9", 167.424, 70.840], ["M9", 167.424, 72.640], ["M9", 167.424, 74.440],
  ["M9", 167.424, 76.240], ["M9", 167.424, 78.040], ["M9", 167.424, 79.840], ["M9", 217.424, 65.440], ["M9", 217.424, 67.240],
  ["M9", 217.424, 69.040], ["M9", 217.424, 70.840], ["M9", 217.424, 72.640], ["M9", 217.424, 74.440], ["M9", 217.424, 76.240],
  ["M9", 217.424, 78.040], ["M9", 217.424, 79.840], ["M9", 267.424, 65.440], ["M9", 267.424, 67.240], ["M9", 267.424, 69.040],
  ["M9", 267.424, 70.840], ["M9", 267.424, 72.640], ["M9", 267.424, 74.440], ["M9", 267.424, 76.240], ["M9", 267.424, 78.040],
  ["M9", 267.424, 79.840], ["M9", 317.424, 65.440], ["M9", 317.424, 67.240], ["M9", 317.424, 69.040], ["M9", 317.424, 70.840],
  ["M9", 317.424, 72.640], ["M9", 317.424, 74.440], ["M9", 317.424, 76.240], ["M9", 317.424, 78.040], ["M9", 317.424, 79.840],
  ["M9", 367.424, 65.440], ["M9", 367.424, 67.240], ["M9", 367.424, 69.040], ["M9", 367.424, 70.840], ["M9", 367.424, 72.640],
  ["M9", 367.424, 74.440], ["M9", 367.424, 76.240], ["M9", 367.424, 78.040], ["M9", 367.424, 79.840], ["M9", 417.424, 65.440],
  ["M9", 417.424, 67.240], ["M9", 417.424, 69.040], ["M9", 417.424, 70.840], ["M9", 417.424, 72.640], ["M9", 417.424, 74.440],
  ["M9", 417.424, 76.240], ["M9", 417.424, 78.040], ["M9", 417.424, 79.840], ["M9", 467.424, 65.440], ["M9", 467.424, 67.240],
  ["M9", 467.424, 69.040], ["M9", 467.424, 70.840], ["M9", 467.424, 72.640], ["M9", 467.424, 74.440], ["M9", 467.424, 76.240],
  ["M9", 467.424, 78.040], ["M9", 467.424, 79.840], ["M9", 517.424, 65.440], ["M9", 517.424, 67.240], ["M9", 517.424, 69.040],
  ["M9", 517.424, 70.840], ["M9", 517.424, 72.640], ["M9", 517.424, 74.440], ["M9", 517.424, 76.240], ["M9", 517.424, 78.040],
  ["M9", 517.424, 79.840], ["M9", 42.424, 104.310], ["M9", 42.424, 106.110], ["M9", 42.424, 107.910], ["M9", 42.424, 109.710],
  ["M9", 42.424, 111.510], ["M9", 42.424, 113.310], ["M9", 42.424, 115.110], ["M9", 42.424, 116.910], ["M9", 42.424, 118.710],
  ["M9", 92.424, 104.310], ["M9", 92.424, 106.110], ["M9", 92.424, 107.910], ["M9", 92.424, 109.710], ["M9", 92.424, 111.510],
  ["M9", 92.424, 113.310], ["M9", 92.424, 115.110], ["M9", 92.424, 116.910], ["M9", 92.424, 118.710], ["M9", 142.424, 104.310],
  ["M9", 142.424, 106.110], ["M9", 142.424, 107.910], ["M9", 142.424, 109.710], ["M9", 142.424, 111.510], ["M9", 142.424, 113.310],
  ["M9", 142.424, 115.110], ["M9", 142.424, 116.910], ["M9", 142.424, 118.710], ["M9", 192.424, 104.310], ["M9", 192.424, 106.110],
  ["M9", 192.424, 107.910], ["M9", 192.424, 109.710], ["M9", 192.424, 111.510], ["M9", 192.424, 113.310], ["M9", 192.424, 115.110],
  ["M9", 192.424, 116.910], ["M9", 192.424, 118.710], ["M9", 242.424, 104.310], ["M9", 242.424, 106.110], ["M9", 242.424, 107.910],
  ["M9", 242.424, 109.710], ["M9", 242.424, 111.510], ["M9", 242.424, 113.310], ["M9", 242.424, 115.110], ["M9", 242.424, 116.910],
  ["M9", 242.424, 118.710], ["M9", 292.424, 104.310], ["M9", 292.424, 106.110], ["M9", 292.424, 107.910], ["M9", 292.424, 109.710],
  ["M9", 292.424, 111.510], ["M9", 292.424, 113.310], ["M9", 292.424, 115.110], ["M9", 292.424, 116.910], ["M9", 292.424, 118.710],
  ["M9", 342.424, 104.310], ["M9", 342.424, 106.110], ["M9", 342.424, 107.910], ["M9", 342.424, 109.710], ["M9", 342.424, 111.510],
  ["M9", 342.424, 113.310], ["M9", 342.424, 115.110], ["M9", 342.424, 116.910], ["M9", 342.424, 118.710], ["M9", 392.424, 104.310],
  ["M9", 392.424, 106.110], ["M9", 392.424, 107.910], ["M9", 392.424, 109.710], ["M9", 392.424, 111.510], ["M9", 392.424, 113.310],
  ["M9", 392.424, 115.110], ["M9", 392.424, 116.910], ["M9", 392.424, 118.710], ["M9", 442.424, 104.310], ["M9", 442.424, 106.110],
  ["M9", 442.424, 107.910], ["M9", 442.424, 109.710], ["M9", 442.424, 111.510], ["M9", 442.424, 113.310], ["M9", 442.424, 115.110],
  ["M9", 442.424, 116.910], ["M9", 442.424, 118.710], ["M9", 492.424, 104.310], ["M9", 492.424, 106.110], ["M9", 492.424, 107.910],
  ["M9", 492.424, 109.710], ["M9", 492.424, 111.510], ["M9", 492.424, 113.310], ["M9", 492.424, 115.110], ["M9", 492.424, 116.910],
  ["M9", 492.424, 118.710], ["M9", 17.424, 143.180], ["M9", 17.424, 144.980], ["M9", 17.424, 146.780], ["M9", 17.424, 148.580],
  ["M9", 17.424, 150.380], ["M9", 17.424, 152.180], ["M9", 17.424, 153.980], ["M9", 17.424, 155.780], ["M9", 17.424, 157.580],
  ["M9", 67.424, 143.180], ["M9", 67.424, 144.980], ["M9", 67.424, 146.780], ["M9", 67.424, 148.580], ["M9", 67.424, 150.380],
  ["M9", 67.424, 152.180], ["M9", 67.424, 153.980], ["M9", 67.424, 155.780], ["M9", 67.424, 157.580], ["M9", 117.424, 143.180],
  ["M9", 117.424, 144.980], ["M9", 117.424, 146.780], ["M9", 117.424, 148.580], ["M9", 117.424, 150.380], ["M9", 117.424, 152.180],
  ["M9", 117.424, 153.980], ["M9", 117.424, 155.780], ["M9", 117.424, 157.580], ["M9", 167.424, 143.180], ["M9", 167.424, 144.980],
  ["M9", 167.424, 146.780], ["M9", 167.424, 148.580], ["M9", 167.424, 150.380], ["M9", 167.424, 152.180], ["M9", 167.424, 153.980],
  ["M9", 167.424, 155.780], ["M9", 167.424, 157.580], ["M9", 217.424, 143.180], ["M9", 217.424, 144.980], ["M9", 217.424, 146.780],
  ["M9", 217.424, 148.580], ["M9", 217.424, 150.380], ["M9", 217.424, 152.180], ["M9", 217.424, 153.980], ["M9", 217.424, 155.780],
  ["M9", 217.424, 157.580], ["M9", 267.424, 143.180], ["M9", 267.424, 144.980], ["M9", 267.424, 146.780], ["M9", 267.424, 148.580],
  ["M9", 267.424, 150.380], ["M9", 267.424, 152.180], ["M9", 267.424, 153.980], ["M9", 267.424, 155.780], ["M9", 267.424, 157.580],
  ["M9", 317.424, 143.180], ["M9", 317.424, 144.980], ["M9", 317.424, 146.780], ["M9", 317.424, 148.580], ["M9", 317.424, 150.380],
  ["M9", 317.424, 152.180], ["M9", 317.424, 153.980], ["M9", 317.424, 155.780], ["M9", 317.424, 157.580], ["M9", 367.424, 143.180],
  ["M9", 367.424, 144.980], ["M9", 367.424, 146.780], ["M9", 367.424, 148.580], ["M9", 367.424, 150.380], ["M9", 367.424, 152.180],
  ["M9", 367.424, 153.980], ["M9", 367.424, 155.780], ["M9", 367.424, 157.580], ["M9", 417.424, 143.180], ["M9", 417.424, 144.980],
  ["M9", 417.424, 146.780], ["M9", 417.424, 148.580], ["M9", 417.424, 150.380], ["M9", 417.424, 152.180], ["M9", 417.424, 153.980],
  ["M9", 417.424, 155.780], ["M9", 417.424, 157.580], ["M9", 467.424, 143.180], ["M9", 467.424, 144.980], ["M9", 467.424, 146.780],
  ["M9", 467.424, 148.580], ["M9", 467.424, 150.380], ["M9", 467.424, 152.180], ["M9", 467.424, 153.980], ["M9", 467.424, 155.780],
  ["M9", 467.424, 157.580], ["M9", 517.424, 143.180], ["M9", 517.424, 144.980], ["M9", 517.424, 146.780], ["M9", 517.424, 148.580],
  ["M9", 517.424, 150.380], ["M9", 517.424, 152.180], ["M9", 517.424, 153.980], ["M9", 517.424, 155.780], ["M9", 517.424, 157.580],
  ["M9", 42.424, 182.050], ["M9", 42.424, 183.850], ["M9", 42.424, 185.650], ["M9", 42.424, 187.450], ["M9", 42.424, 189.250],
  ["M9", 42.424, 191.050], ["M9", 42.424, 192.850], ["M9", 42.424, 194.650], ["M9", 42.424, 196.450], ["M9", 92.424, 182.050],
  ["M9", 92.424, 183.850], ["M9", 92.424, 185.650], ["M9", 92.424, 187.450], ["M9", 92.424, 189.250], ["M9", 92.424, 191.050],
  ["M9", 92.424, 192.850], ["M9", 92.424, 194.650], ["M9", 92.424, 196.450], ["M9", 142.424, 182.050], ["M9", 142.424, 183.850],
  ["M9", 142.424, 185.650], ["M9", 142.424, 187.450], ["M9", 142.424, 189.250], ["M9", 142.424, 191.050], ["M9", 142.424, 192.850],
  ["M9", 142.424, 194.650], ["M9", 142.424, 196.450], ["M9", 192.424, 182.050], ["M9", 192.424, 183.850], ["M9", 192.424, 185.650],
  ["M9", 192.424, 187.450], ["M9", 192.424, 189.250], ["M9", 192.424, 191.050], ["M9", 192.424, 192.850], ["M9", 192.424, 194.650],
  ["M9", 192.424, 196.450], ["M9", 242.424, 182.050], ["M9", 242.424, 183.850], ["M9", 242.424, 185.650], ["M9", 242.424, 187.450],
  ["M9", 242.424, 189.250], ["M9", 242.424, 191.050], ["M9", 242.424, 192.850], ["M9", 242.424, 194.650], ["M9", 242.424, 196.450],
  ["M9", 292.424, 182.050], ["M9", 292.424, 183.850], ["M9", 292.424, 185.650], ["M9", 292.424, 187.450], ["M9", 292.424, 189.250],
  ["M9", 292.424, 191.050], ["M9", 292.424, 192.850], ["M9", 292.424, 194.650], ["M9", 292.424, 196.450], ["M9", 342.424, 182.050],
  ["M9", 342.424, 183.850], ["M9", 342.424, 185.650], ["M9", 342.424, 187.450], ["M9", 342.424, 189.250], ["M9", 342.424, 191.050],
  ["M9", 342.424, 192.850], ["M9", 342.424, 194.650], ["M9", 342.424, 196.450], ["M9", 392.424, 182.050], ["M9", 392.424, 183.850],
  ["M9", 392.424, 185.650], ["M9", 392.424, 187.450], ["M9", 392.424, 189.250], ["M9", 392.424, 191.050], ["M9", 392.424, 192.850],
  ["M9", 392.424, 194.650], ["M9", 392.424, 196.450], ["M9", 442.424, 182.050], ["M9", 442.424, 183.850], ["M9", 442.424, 185.650],
  ["M9", 442.424, 187.450], ["M9", 442.424, 189.250], ["M9", 442.424, 191.050], ["M9", 442.424, 192.850], ["M9", 442.424, 194.650],
  ["M9", 442.424, 196.450], ["M9", 492.424, 182.050], ["M9", 492.424, 183.850], ["M9", 492.424, 185.650], ["M9", 492.424, 187.450],
  ["M9", 492.424, 189.250], ["M9", 492.424, 191.050], ["M9", 492.424, 192.850], ["M9", 492.424, 194.650], ["M9", 492.424, 196.450],
  ["M9", 17.424, 207.050], ["M9", 17.424, 208.850], ["M9", 17.424, 210.650], ["M9", 17.424, 212.450], ["M9", 17.424, 214.250],
  ["M9", 17.424, 216.050], ["M9", 17.424, 217.850], ["M9", 17.424, 219.650], ["M9", 67.424, 207.050], ["M9", 67.424, 208.850],
  ["M9", 67.424, 210.650], ["M9", 67.424, 212.450], ["M9", 67.424, 214.250], ["M9", 67.424, 216.050], ["M9", 67.424, 217.850],
  ["M9", 67.424, 219.650], ["M9", 117.424, 207.050], ["M9", 117.424, 208.850], ["M9", 117.424, 210.650], ["M9", 117.424, 212.450],
  ["M9", 117.424, 214.250], ["M9", 117.424, 216.050], ["M9", 117.424, 217.850], ["M9", 117.424, 219.650], ["M9", 167.424, 207.050],
  ["M9", 167.424, 208.850], ["M9", 167.424, 210.650], ["M9", 167.424, 212.450], ["M9", 167.424, 214.250], ["M9", 167.424, 216.050],
  ["M9", 167.424, 217.850], ["M9", 167.424, 219.650], ["M9", 217.424, 207.050], ["M9", 217.424, 208.850], ["M9", 217.424, 210.650],
  ["M9", 217.424, 212.450], ["M9", 217.424, 214.250], ["M9", 217.424, 216.050], ["M9", 217.424, 217.850], ["M9", 217.424, 219.650],
  ["M9", 267.424, 207.050], ["M9", 267.424, 208.850], ["M9", 267.424, 210.650], ["M9", 267.424, 212.450], ["M9", 267.424, 214.250],
  ["M9", 267.424, 216.050], ["M9", 267.424, 217.850], ["M9", 267.424, 219.650], ["M9", 317.424, 207.050], ["M9", 317.424, 208.850],
  ["M9", 317.424, 210.650], ["M9", 317.424, 212.450], ["M9", 317.424, 214.250], ["M9", 317.424, 216.050], ["M9", 317.424, 217.850],
  ["M9", 317.424, 219.650], ["M9", 367.424, 207.050], ["M9", 367.424, 208.850], ["M9", 367.424, 210.650], ["M9", 367.424, 212.450],
  ["M9", 367.424, 214.250], ["M9", 367.424, 216.050], ["M9", 367.424, 217.850], ["M9", 367.424, 219.650], ["M9", 417.424, 207.050],
  ["M9", 417.424, 208.850], ["M9", 417.424, 210.650], ["M9", 417.424, 212.450], ["M9", 417.424, 214.250], ["M9", 417.424, 216.050],
  ["M9", 417.424, 217.850], ["M9", 417.424, 219.650], ["M9", 467.424, 207.050], ["M9", 467.424, 208.850], ["M9", 467.424, 210.650],
  ["M9", 467.424, 212.450], ["M9", 467.424, 214.250], ["M9", 467.424, 216.050], ["M9", 467.424, 217.850], ["M9", 467.424, 219.650],
  ["M9", 517.424, 207.050], ["M9", 517.424, 208.850], ["M9", 517.424, 210.650], ["M9", 517.424, 212.450], ["M9", 517.424, 214.250],
  ["M9", 517.424, 216.050], ["M9", 517.424, 217.850], ["M9", 517.424, 219.650],
]
sources.VSS = [
  ["M9", 39.824, 3.370], ["M9", 39.824, 5.170], ["M9", 39.824, 6.970], ["M9", 39.824, 8.770], ["M9", 39.824, 10.570],
  ["M9", 39.824, 12.370], ["M9", 39.824, 14.170], ["M9", 39.824, 15.970], ["M9", 89.824, 3.370], ["M9", 89.824, 5.170],
  ["M9", 89.824, 6.970], ["M9", 89.824, 8.770], ["M9", 89.824, 10.570], ["M9", 89.824, 12.370], ["M9", 89.824, 14.170],
  ["M9", 89.824, 15.970], ["M9", 139.824, 3.370], ["M9", 139.824, 5.170], ["M9", 139.824, 6.970], ["M9", 139.824, 8.770],
  ["M9", 139.824, 10.570], ["M9", 139.824, 12.370], ["M9", 139.824, 14.170], ["M9", 139.824, 15.970], ["M9", 189.824, 3.370],
  ["M9", 189.824, 5.170], ["M9", 189.824, 6.970], ["M9", 189.824, 8.770], ["M9", 189.824, 10.570], ["M9", 189.824, 12.370],
  ["M9", 189.824, 14.170], ["M9", 189.824, 15.970], ["M9", 239.824, 3.370], ["M9", 239.824, 5.170], ["M9", 239.824, 6.970],
  ["M9", 239.824, 8.770], ["M9", 239.824, 10.570], ["M9", 239.824, 12.370], ["M9", 239.824, 14.170], ["M9", 239.824, 15.970],
  ["M9", 289.824, 3.370], ["M9", 289.824, 5.170], ["M9", 289.824, 6.970], ["M9", 289.824, 8.770], ["M9", 289.824, 10.570],
  ["M9", 289.824, 12.370], ["M9", 289.824, 14.170], ["M9", 289.824, 15.970], ["M9", 339.824, 3.370], ["M9", 339.824, 5.170],
  ["M9", 339.824, 6.970], ["M9", 339.824, 8.770], ["M9", 339.824, 10.570], ["M9", 339.824, 12.370], ["M9", 339.824, 14.170],
  ["M9", 339.824, 15.970], ["M9", 389.824, 3.370], ["M9", 389.824, 5.170], ["M9", 389.824, 6.970], ["M9", 389.824, 8.770],
  ["M9", 389.824, 10.570], ["M9", 389.824, 12.370], ["M9", 389.824, 14.170], ["M9", 389.824, 15.970], ["M9", 439.824, 3.370],
  ["M9", 439.824, 5.170], ["M9", 439.824, 6.970], ["M9", 439.824, 8.770], ["M9", 439.824, 10.570], ["M9", 439.824, 12.370],
  ["M9", 439.824, 14.170], ["M9", 439.824, 15.970], ["M9", 489.824, 3.370], ["M9", 489.824, 5.170], ["M9", 489.824, 6.970],
  ["M9", 489.824, 8.770], ["M9", 489.824, 10.570], ["M9", 489.824, 12.370], ["M9", 489.824, 14.170], ["M9", 489.824, 15.970],
  ["M9", 14.824, 26.570], ["M9", 14.824, 28.370], ["M9", 14.824, 30.170], ["M9", 14.824, 31.970], ["M9", 14.824, 33.770],
  ["M9", 14.824, 35.570], ["M9", 14.824, 37.370], ["M9", 14.824, 39.170], ["M9", 14.824, 40.970], ["M9", 64.824, 26.570],
  ["M9", 64.824, 28.370], ["M9", 64.824, 30.170], ["M9", 64.824, 31.970], ["M9", 64.824, 33.770], ["M9", 64.824, 35.570],
  ["M9", 64.824, 37.370], ["M9", 64.824, 39.170], ["M9", 64.824, 40.970], ["M9", 114.824, 26.570], ["M9", 114.824, 28.370],
  ["M9", 114.824, 30.170], ["M9", 114.824, 31.970], ["M9", 114.824, 33.770], ["M9", 114.824, 35.570], ["M9", 114.824, 37.370],
  ["M9", 114.824, 39.170], ["M9", 114.824, 40.970], ["M9", 164.824, 26.570], ["M9", 164.824, 28.370], ["M9", 164.824, 30.170],
  ["M9", 164.824, 31.970], ["M9", 164.824, 33.770], ["M9", 164.824, 35.570], ["M9", 164.824, 37.370], ["M9", 164.824, 39.170],
  ["M9", 164.824, 40.970], ["M9", 214.824, 26.570], ["M9", 214.824, 28.370], ["M9", 214.824, 30.170], ["M9", 214.824, 31.970],
  ["M9", 214.824, 33.770], ["M9", 214.824, 35.570], ["M9", 214.824, 37.370], ["M9", 214.824, 39.170], ["M9", 214.824, 40.970],
  ["M9", 264.824, 26.570], ["M9", 264.824, 28.370], ["M9", 264.824, 30.170], ["M9", 264.824, 31.970], ["M9", 264.824, 33.770],
  ["M9", 264.824, 35.570], ["M9", 264.824, 37.370], ["M9", 264.824, 39.170], ["M9", 264.824, 40.970], ["M9", 314.824, 26.570],
  ["M9", 314.824, 28.370], ["M9", 314.824, 30.170], ["M9", 314.824, 31.970], ["M9", 314.824, 33.770], ["M9", 314.824, 35.570],
  ["M9", 314.824, 37.370], ["M9", 314.824, 39.170], ["M9", 314.824, 40.970], ["M9", 364.824, 26.570], ["M9", 364.824, 28.370],
  ["M9", 364.824, 30.170], ["M9", 364.824, 31.970], ["M9", 364.824, 33.770], ["M9", 364.824, 35.570], ["M9", 364.824, 37.370],
  ["M9", 364.824, 39.170], ["M9", 364.824, 40.970], ["M9", 414.824, 26.570], ["M9", 414.824, 28.370], ["M9", 414.824, 30.170],
  ["M9", 414.824, 31.970], ["M9", 414.824, 33.770], ["M9", 414.824, 35.570], ["M9", 414.824, 37.370], ["M9", 414.824, 39.170],
  ["M9", 414.824, 40.970], ["M9", 464.824, 26.570], ["M9", 464.824, 28.370], ["M9", 464.824, 30.170], ["M9", 464.824, 31.970],
  ["M9", 464.824, 33.770], ["M9", 464.824, 35.570], ["M9", 464.824, 37.370], ["M9", 464.824, 39.170], ["M9", 464.824, 40.970],
  ["M9", 514.824, 26.570], ["M9", 514.824, 28.370], ["M9", 514.824, 30.170], ["M9", 514.824, 31.970], ["M9", 514.824, 33.770],
  ["M9", 514.824, 35.570], ["M9", 514.824, 37.370], ["M9", 514.824, 39.170], ["M9", 514.824, 40.970], ["M9", 39.824, 65.440],
  ["M9", 39.824, 67.240], ["M9", 39.824, 69.040], ["M9", 39.824, 70.840], ["M9", 39.824, 72.640], ["M9", 39.824, 74.440],
  ["M9", 39.824, 76.240], ["M9", 39.824, 78.040], ["M9", 39.824, 79.840], ["M9", 89.824, 65.440], ["M9", 89.824, 67.240],
  ["M9", 89.824, 69.040], ["M9", 89.824, 70.840], ["M9", 89.824, 72.640], ["M9", 89.824, 74.440], ["M9", 89.824, 76.240],
  ["M9", 89.824, 78.040], ["M9", 89.824, 79.840], ["M9", 139.824, 65.440], ["M9", 139.824, 67.240], ["M9", 139.824, 69.040],
  ["M9", 139.824, 70.840], ["M9", 139.824, 72.640], ["M9", 139.824, 74.440], ["M9", 139.824, 76.240], ["M9", 139.824, 78.040],
  ["M9", 139.824, 79.840], ["M9", 189.824, 65.440], ["M9", 189.824, 67.240], ["M9", 189.824, 69.040], ["M9", 189.824, 70.840],
  ["M9", 189.824, 72.640], ["M9", 189.824, 74.440], ["M9", 189.824, 76.240], ["M9", 189.824, 78.040], ["M9", 189.824, 79.840],
  ["M9", 239.824, 65.440], ["M9", 239.824, 67.240], ["M9", 239.824, 69.040], ["M9", 239.824, 70.840], ["M9", 239.824, 72.640],
  ["M9", 239.824, 74.440], ["M9", 239.824, 76.240], ["M9", 239.824, 78.040], ["M9", 239.824, 79.840], ["M9", 289.824, 65.440],
  ["M9", 289.824, 67.240], ["M9", 289.824, 69.040], ["M9", 289.824, 70.840], ["M9", 289.824, 72.640], ["M9", 289.824, 74.440],
  ["M9", 289.824, 76.240], ["M9", 289.824, 78.040], ["M9", 289.824, 79.840], ["M9", 339.824, 65.440], ["M9", 339.824, 67.240],
  ["M9", 339.824, 69.040], ["M9", 339.824, 70.840], ["M9", 339.824, 72.640], ["M9", 339.824, 74.440], ["M9", 339.824, 76.240],
  ["M9", 339.824, 78.040], ["M9", 339.824, 79.840], ["M9", 389.824, 65.440], ["M9", 389.824, 67.240], ["M9", 389.824, 69.040],
  ["M9", 389.824, 70.840], ["M9", 389.824, 72.640], ["M9", 389.824, 74.440], ["M9", 389.824, 76.240], ["M9", 389.824, 78.040],
  ["M9", 389.824, 79.840], ["M9", 439.824, 65.440], ["M9", 439.824, 67.240], ["M9", 439.824, 69.040], ["M9", 439.824, 70.840],
  ["M9", 439.824, 72.640], ["M9", 439.824, 74.440], ["M9", 439.824, 76.240], ["M9", 439.824, 78.040], ["M9", 439.824, 79.840],
  ["M9", 489.824, 65.440], ["M9", 489.824, 67.240], ["M9", 489.824, 69.040], ["M9", 489.824, 70.840], ["M9", 489.824, 72.640],
  ["M9", 489.824, 74.440], ["M9", 489.824, 76.240], ["M9", 489.824, 78.040], ["M9", 489.824, 79.840], ["M9", 14.824, 104.310],
  ["M9", 14.824, 106.110], ["M9", 14.824, 107.910], ["M9", 14.824, 109.710], ["M9", 14.824, 111.510], ["M9", 14.824, 113.310],
  ["M9", 14.824, 115.110], ["M9", 14.824, 116.910], ["M9", 14.824, 118.710], ["M9", 64.824, 104.310], ["M9", 64.824, 106.110],
  ["M9", 64.824, 107.910], ["M9", 64.824, 109.710], ["M9", 64.824, 111.510], ["M9", 64.824, 113.310], ["M9", 64.824, 115.110],
  ["M9", 64.824, 116.910], ["M9", 64.824, 118.710], ["M9", 114.824, 104.310], ["M9", 114.824, 106.110], ["M9", 114.824, 107.910],
  ["M9", 114.824, 109.710], ["M9", 114.824, 111.510], ["M9", 114.824, 113.310], ["M9", 114.824, 115.110], ["M9", 114.824, 116.910],
  ["M9", 114.824, 118.710], ["M9", 164.824, 104.310], ["M9", 164.824, 106.110], ["M9", 164.824, 107.910], ["M9", 164.824, 109.710],
  ["M9", 164.824, 111.510], ["M9", 164.824, 113.310], ["M9", 164.824, 115.110], ["M9", 164.824, 116.910], ["M9", 164.824, 118.710],
  ["M9", 214.824, 104.310], ["M9", 214.824, 106.110], ["M9", 214.824, 107.910], ["M9", 214.824, 109.710], ["M9", 214.824, 111.510],
  ["M9", 214.824, 113.310], ["M9", 214.824, 115.110], ["M9", 214.824, 116.910], ["M9", 214.824, 118.710], ["M9", 264.824, 104.310],
  ["M9", 264.824, 106.110], ["M9", 264.824, 107.910], ["M9", 264.824, 109.710], ["M9", 264.824, 111.510], ["M9", 264.824, 113.310],
  ["M9", 264.824, 115.110], ["M9", 264.824, 116.910], ["M9", 264.824, 118.710], ["M9", 314.824, 104.310], ["M9", 314.824, 106.110],
  ["M9", 314.824, 107.910], ["M9", 314.824, 109.710], ["M9", 314.824, 111.510], ["M9", 314.824, 113.310], ["M9", 314.824, 115.110],
  ["M9", 314.824, 116.910], ["M9", 314.824, 118.710], ["M9", 364.824, 104.310], ["M9", 364.824, 106.110], ["M9", 364.824, 107.910],
  ["M9", 364.824, 109.710], ["M9", 364.824, 111.510], ["M9", 364.824, 113.310], ["M9", 364.824, 115.110], ["M9", 364.824, 116.910],
  ["M9", 364.824, 118.710], ["M9", 414.824, 104.310], ["M9", 414.824, 106.110], ["M9", 414.824, 107.910], ["M9", 414.824, 109.710],
  ["M9", 414.824, 111.510], ["M9", 414.824, 113.310], ["M9", 414.824, 115.110], ["M9", 414.824, 116.910], ["M9", 414.824, 118.710],
  ["M9", 464.824, 104.310], ["M9", 464.824, 106.110], ["M9", 464.824, 107.910], ["M9", 464.824, 109.710], ["M9", 464.824, 111.510],
  ["M9", 464.824, 113.310], ["M9", 464.824, 115.110], ["M9", 464.824, 116.910], ["M9", 464.824, 118.710], ["M9", 514.824, 104.310],
  ["M9", 514.824, 106.110], ["M9", 514.824, 107.910], ["M9", 514.824, 109.710], ["M9", 514.824, 111.510], ["M9", 514.824, 113.310],
  ["M9", 514.824, 115.110], ["M9", 514.824, 116.910], ["M9", 514.824, 118.710], ["M9", 39.824, 143.180], ["M9", 39.824, 144.980],
  ["M9", 39.824, 146.780], ["M9", 39.824, 148.580], ["M9", 39.824, 150.380], ["M9", 39.824, 152.180], ["M9", 39.824, 153.980],
  ["M9", 39.824, 155.780], ["M9", 39.824, 157.580], ["M9", 89.824, 143.180], ["M9", 89.824, 144.980], ["M9", 89.824, 146.780],
  ["M9", 89.824, 148.580], ["M9", 89.824, 150.380], ["M9", 89.824, 152.180], ["M9", 89.824, 153.980], ["M9", 89.824, 155.780],
  ["M9", 89.824, 157.580], ["M9", 139.824, 143.180], ["M9", 139.824, 144.980], ["M9", 139.824, 146.780], ["M9", 139.824, 148.580],
  ["M9", 139.824, 150.380], ["M9", 139.824, 152.180], ["M9", 139.824, 153.980], ["M9", 139.824, 155.780], ["M9", 139.824, 157.580],
  ["M9", 189.824, 143.180], ["M9", 189.824, 144.980], ["M9", 189.824, 146.780], ["M9", 189.824, 148.580], ["M9", 189.824, 150.380],
  ["M9", 189.824, 152.180], ["M9", 189.824, 153.980], ["M9", 189.824, 155.780], ["M9", 189.824, 157.580], ["M9", 239.824, 143.180],
  ["M9", 239.824, 144.980], ["M9", 239.824, 146.780], ["M9", 239.824, 148.580], ["M9", 239.824, 150.380], ["M9", 239.824, 152.180],
  ["M9", 239.824, 153.980], ["M9", 239.824, 155.780], ["M9", 239.824, 157.580], ["M9", 289.824, 143.180], ["M9", 289.824, 144.980],
  ["M9", 289.824, 146.780], ["M9", 289.824, 148.580], ["M9", 289.824, 150.380], ["M9", 289.824, 152.180], ["M9", 289.824, 153.980],
  ["M9", 289.824, 155.780], ["M9", 289.824, 157.580], ["M9", 339.824, 143.180], ["M9", 339.824, 144.980], ["M9", 339.824, 146.780],
  ["M9", 339.824, 148.580], ["M9", 339.824, 150.380], ["M9", 339.824, 152.180], ["M9", 339.824, 153.980], ["M9", 339.824, 155.780],
  ["M9", 339.824, 157.580], ["M9", 389.824, 143.180], ["M9", 389.824, 144.980], ["M9", 389.824, 146.780], ["M9", 389.824, 148.580],
  ["M9", 389.824, 150.380], ["M9", 389.824, 152.180], ["M9", 389.824, 153.980], ["M9", 389.824, 155.780], ["M9", 389.824, 157.580],
  ["M9", 439.824, 143.180], ["M9", 439.824, 144.980], ["M9", 439.824, 146.780], ["M9", 439.824, 148.580], ["M9", 439.824, 150.380],
  ["M9", 439.824, 152.180], ["M9", 439.824, 153.980], ["M9", 439.824, 155.780], ["M9", 439.824, 157.580], ["M9", 489.824, 143.180],
  ["M9", 489.824, 144.980], ["M9", 489.824, 146.780], ["M9", 489.824, 148.580], ["M9", 489.824, 150.380], ["M9", 489.824, 152.180],
  ["M9", 489.824, 153.980], ["M9", 489.824, 155.780], ["M9", 489.824, 157.580], ["M9", 14.824, 182.050], ["M9", 14.824, 183.850],
  ["M9", 14.824, 185.650], ["M9", 14.824, 187.450], ["M9", 14.824, 189.250], ["M9", 14.824, 191.050], ["M9", 14.824, 192.850],
  ["M9", 14.824, 194.650], ["M9", 14.824, 196.450], ["M9", 64.824, 182.050], ["M9", 64.824, 183.850], ["M9", 64.824, 185.650],
  ["M9", 64.824, 187.450], ["M9", 64.824, 189.250], ["M9", 64.824, 191.050], ["M9", 64.824, 192.850], ["M9", 64.824, 194.650],
  ["M9", 64.824, 196.450], ["M9", 114.824, 182.050], ["M9", 114.824, 183.850], ["M9", 114.824, 185.650], ["M9", 114.824, 187.450],
  ["M9", 114.824, 189.250], ["M9", 114.824, 191.050], ["M9", 114.824, 192.850], ["M9", 114.824, 194.650], ["M9", 114.824, 196.450],
  ["M9", 164.824, 182.050], ["M9", 164.824, 183.850], ["M9", 164.824, 185.650], ["M9", 164.824, 187.450], ["M9", 164.824, 189.250],
  ["M9", 164.824, 191.050], ["M9", 164.824, 192.850], ["M9", 164.824, 194.650], ["M9", 164.824, 196.450], ["M9", 214.824, 182.050],
  ["M9", 214.824, 183.850], ["M9", 214.824, 185.650], ["M9", 214.824, 187.450], ["M9", 214.824, 189.250], ["M9", 214.824, 191.050],
  ["M9", 214.824, 192.850], ["M9", 214.824, 194.650], ["M9", 214.824, 196.450], ["M9", 264.824, 182.050], ["M9", 264.824, 183.850],
  ["M9", 264.824, 185.650], ["M9", 264.824, 187.450], ["M9", 264.824, 189.250], ["M9", 264.824, 191.050], ["M9", 264.824, 192.850],
  ["M9", 264.824, 194.650], ["M9", 264.824, 196.450], ["M9", 314.824, 182.050], ["M9", 314.824, 183.850], ["M9", 314.824, 185.650],
  ["M9", 314.824, 187.450], ["M9", 314.824, 189.250], ["M9", 314.824, 191.050], ["M9", 314.824, 192.850], ["M9", 314.824, 194.650],
  ["M9", 314.824, 196.450], ["M9", 364.824, 182.050], ["M9", 364.824, 183.850], ["M9", 364.824, 185.650], ["M9", 364.824, 187.450],
  ["M9", 364.824, 189.250], ["M9", 364.824, 191.050], ["M9", 364.824, 192.850], ["M9", 364.824, 194.650], ["M9", 364.824, 196.450],
  ["M9", 414.824, 182.050], ["M9", 414.824, 183.850], ["M9", 414.824, 185.650], ["M9", 414.824, 187.450], ["M9", 414.824, 189.250],
  ["M9", 414.824, 191.050], ["M9", 414.824, 192.850], ["M9", 414.824, 194.650], ["M9", 414.824, 196.450], ["M9", 464.824, 182.050],
  ["M9", 464.824, 183.850], ["M9", 464.824, 185.650], ["M9", 464.824, 187.450], ["M9", 464.824, 189.250], ["M9", 464.824, 191.050],
  ["M9", 464.824, 192.850], ["M9", 464.824, 194.650], ["M9", 464.824, 196.450], ["M9", 514.824, 182.050], ["M9", 514.824, 183.850],
  ["M9", 514.824, 185.650], ["M9", 514.824, 187.450], ["M9", 514.824, 189.250], ["M9", 514.824, 191.050], ["M9", 514.824, 192.850],
  ["M9", 514.824, 194.650], ["M9", 514.824, 196.450], ["M9", 39.824, 207.050], ["M9", 39.824, 208.850], ["M9", 39.824, 210.650],
  ["M9", 39.824, 212.450], ["M9", 39.824, 214.250], ["M9", 39.824, 216.050], ["M9", 39.824, 217.850], ["M9", 89.824, 207.050],
  ["M9", 89.824, 208.850], ["M9", 89.824, 210.650], ["M9", 89.824, 212.450], ["M9", 89.824, 214.250], ["M9", 89.824, 216.050],
  ["M9", 89.824, 217.850], ["M9", 139.824, 207.050], ["M9", 139.824, 208.850], ["M9", 139.824, 210.650], ["M9", 139.824, 212.450],
  ["M9", 139.824, 214.250], ["M9", 139.824, 216.050], ["M9", 139.824, 217.850], ["M9", 189.824, 207.050], ["M9", 189.824, 208.850],
  ["M9", 189.824, 210.650], ["M9", 189.824, 212.450], ["M9", 189.824, 214.250], ["M9", 189.824, 216.050], ["M9", 189.824, 217.850],
  ["M9", 239.824, 207.050], ["M9", 239.824, 208.850], ["M9", 239.824, 210.650], ["M9", 239.824, 212.450], ["M9", 239.824, 214.250],
  ["M9", 239.824, 216.050], ["M9", 239.824, 217.850], ["M9", 289.824, 207.050], ["M9", 289.824, 208.850], ["M9", 289.824, 210.650],
  ["M9", 289.824, 212.450], ["M9", 289.824, 214.250], ["M9", 289.824, 216.050], ["M9", 289.824, 217.850], ["M9", 339.824, 207.050],
  ["M9", 339.824, 208.850], ["M9", 339.824, 210.650], ["M9", 339.824, 212.450], ["M9", 339.824, 214.250], ["M9", 339.824, 216.050],
  ["M9", 339.824, 217.850], ["M9", 389.824, 207.050], ["M9", 389.824, 208.850], ["M9", 389.824, 210.650], ["M9", 389.824, 212.450],
  ["M9", 389.824, 214.250], ["M9", 389.824, 216.050], ["M9", 389.824, 217.850], ["M9", 439.824, 207.050], ["M9", 439.824, 208.850],
  ["M9", 439.824, 210.650], ["M9", 439.824, 212.450], ["M9", 439.824, 214.250], ["M9", 439.824, 216.050], ["M9", 439.824, 217.850],
  ["M9", 489.824, 207.050], ["M9", 489.824, 208.850], ["M9", 489.824, 210.650], ["M9", 489.824, 212.450], ["M9", 489.824, 214.250],
  ["M9", 489.824, 216.050], ["M9", 489.824, 217.850],
]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "scan mode passes the reset ports around their synchronizers, and the tester holds them inactive while shifting"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "the scan inputs carry data only in shift; in functional mode the scan enable is low, so the first flop of each slice chain takes its functional input, and the bench toggles scan_in throughout to show it"

[[crossing]]
scheme = "synchroniser"
from = ["core_flush_ack", "core_snapshot_ack", "fabric_flush_req", "fabric_parity_disable", "fabric_predecode_disable", "fabric_snapshot_req"]
reason = "control levels and handshake requests and acknowledges, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["core_in_reset"]
reason = "the core domain's reset state, read on fabric_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["snapshot_counts", "snapshot_parity_info"]
to = ["u_regs.counts", "u_regs.parity_info"]
reason = "the core holds the counters and parity capture while its snapshot acknowledge is up, and the copy is enabled by the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]",
  "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
  "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
  "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-aligned and word-sized, NONSEQ and SEQ transfers are served alike, and the writable registers hold two bits each"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, between floorplan and placement"
