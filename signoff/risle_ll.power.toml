# Bump feed points for sign-off, written by flow/pdn.tcl from the floorplan (make power-sources)
[power]
sources.VDD = [["M9", 61.360, 14.000], ["M9", 61.360, 20.000], ["M9", 61.360, 26.000], ["M9", 61.360, 54.000], ["M9", 61.360, 60.000], ["M9", 61.360, 66.000], ["M9", 61.360, 94.000], ["M9", 61.360, 100.000], ["M9", 61.360, 106.000], ["M9", 61.360, 134.000], ["M9", 61.360, 140.000], ["M9", 61.360, 146.000], ["M9", 141.360, 14.000], ["M9", 141.360, 20.000], ["M9", 141.360, 26.000], ["M9", 141.360, 54.000], ["M9", 141.360, 60.000], ["M9", 141.360, 66.000], ["M9", 141.360, 94.000], ["M9", 141.360, 100.000], ["M9", 141.360, 106.000], ["M9", 141.360, 134.000], ["M9", 141.360, 140.000], ["M9", 141.360, 146.000], ["M9", 221.360, 14.000], ["M9", 221.360, 20.000], ["M9", 221.360, 26.000], ["M9", 221.360, 54.000], ["M9", 221.360, 60.000], ["M9", 221.360, 66.000], ["M9", 221.360, 94.000], ["M9", 221.360, 100.000], ["M9", 221.360, 106.000], ["M9", 221.360, 134.000], ["M9", 221.360, 140.000], ["M9", 221.360, 146.000]]
sources.VSS = [["M9", 21.360, 14.000], ["M9", 21.360, 20.000], ["M9", 21.360, 26.000], ["M9", 21.360, 54.000], ["M9", 21.360, 60.000], ["M9", 21.360, 66.000], ["M9", 21.360, 94.000], ["M9", 21.360, 100.000], ["M9", 21.360, 106.000], ["M9", 21.360, 134.000], ["M9", 21.360, 140.000], ["M9", 21.360, 146.000], ["M9", 101.360, 14.000], ["M9", 101.360, 20.000], ["M9", 101.360, 26.000], ["M9", 101.360, 54.000], ["M9", 101.360, 60.000], ["M9", 101.360, 66.000], ["M9", 101.360, 94.000], ["M9", 101.360, 100.000], ["M9", 101.360, 106.000], ["M9", 101.360, 134.000], ["M9", 101.360, 140.000], ["M9", 101.360, 146.000], ["M9", 181.360, 14.000], ["M9", 181.360, 20.000], ["M9", 181.360, 26.000], ["M9", 181.360, 54.000], ["M9", 181.360, 60.000], ["M9", 181.360, 66.000], ["M9", 181.360, 94.000], ["M9", 181.360, 100.000], ["M9", 181.360, 106.000], ["M9", 181.360, 134.000], ["M9", 181.360, 140.000], ["M9", 181.360, 146.000]]
