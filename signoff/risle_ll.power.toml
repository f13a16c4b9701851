# Bump feed points for sign-off, written by flow/pdn.tcl from the floorplan (make power-sources)
[power]
sources.VSS = [["M9", 25.560, 14.000], ["M9", 25.560, 20.000], ["M9", 25.560, 26.000], ["M9", 19.960, 14.000], ["M9", 19.960, 20.000], ["M9", 19.960, 26.000], ["M9", 14.360, 14.000], ["M9", 14.360, 20.000], ["M9", 14.360, 26.000], ["M9", 25.560, 54.000], ["M9", 25.560, 60.000], ["M9", 25.560, 66.000], ["M9", 19.960, 54.000], ["M9", 19.960, 60.000], ["M9", 19.960, 66.000], ["M9", 14.360, 54.000], ["M9", 14.360, 60.000], ["M9", 14.360, 66.000], ["M9", 25.560, 94.000], ["M9", 25.560, 100.000], ["M9", 25.560, 106.000], ["M9", 19.960, 94.000], ["M9", 19.960, 100.000], ["M9", 19.960, 106.000], ["M9", 14.360, 94.000], ["M9", 14.360, 100.000], ["M9", 14.360, 106.000], ["M9", 103.960, 14.000], ["M9", 103.960, 20.000], ["M9", 103.960, 26.000], ["M9", 98.360, 14.000], ["M9", 98.360, 20.000], ["M9", 98.360, 26.000], ["M9", 92.760, 14.000], ["M9", 92.760, 20.000], ["M9", 92.760, 26.000], ["M9", 103.960, 54.000], ["M9", 103.960, 60.000], ["M9", 103.960, 66.000], ["M9", 98.360, 54.000], ["M9", 98.360, 60.000], ["M9", 98.360, 66.000], ["M9", 92.760, 54.000], ["M9", 92.760, 60.000], ["M9", 92.760, 66.000], ["M9", 103.960, 94.000], ["M9", 103.960, 100.000], ["M9", 103.960, 106.000], ["M9", 98.360, 94.000], ["M9", 98.360, 100.000], ["M9", 98.360, 106.000], ["M9", 92.760, 94.000], ["M9", 92.760, 100.000], ["M9", 92.760, 106.000], ["M9", 103.960, 134.000], ["M9", 103.960, 140.000], ["M9", 103.960, 146.000], ["M9", 98.360, 134.000], ["M9", 98.360, 140.000], ["M9", 98.360, 146.000], ["M9", 92.760, 134.000], ["M9", 92.760, 140.000], ["M9", 92.760, 146.000], ["M9", 103.960, 174.000], ["M9", 98.360, 174.000], ["M9", 92.760, 174.000], ["M9", 187.960, 14.000], ["M9", 187.960, 20.000], ["M9", 187.960, 26.000], ["M9", 182.360, 14.000], ["M9", 182.360, 20.000], ["M9", 182.360, 26.000], ["M9", 176.760, 14.000], ["M9", 176.760, 20.000], ["M9", 176.760, 26.000], ["M9", 187.960, 54.000], ["M9", 187.960, 60.000], ["M9", 187.960, 66.000], ["M9", 182.360, 54.000], ["M9", 182.360, 60.000], ["M9", 182.360, 66.000], ["M9", 176.760, 54.000], ["M9", 176.760, 60.000], ["M9", 176.760, 66.000], ["M9", 187.960, 94.000], ["M9", 187.960, 100.000], ["M9", 187.960, 106.000], ["M9", 182.360, 94.000], ["M9", 182.360, 100.000], ["M9", 182.360, 106.000], ["M9", 176.760, 94.000], ["M9", 176.760, 100.000], ["M9", 176.760, 106.000], ["M9", 187.960, 134.000], ["M9", 187.960, 140.000], ["M9", 187.960, 146.000], ["M9", 182.360, 134.000], ["M9", 182.360, 140.000], ["M9", 182.360, 146.000], ["M9", 176.760, 134.000], ["M9", 176.760, 140.000], ["M9", 176.760, 146.000], ["M9", 187.960, 174.000], ["M9", 182.360, 174.000], ["M9", 176.760, 174.000]]
sources.VDD = [["M9", 67.560, 14.000], ["M9", 67.560, 20.000], ["M9", 67.560, 26.000], ["M9", 61.960, 14.000], ["M9", 61.960, 20.000], ["M9", 61.960, 26.000], ["M9", 56.360, 14.000], ["M9", 56.360, 20.000], ["M9", 56.360, 26.000], ["M9", 67.560, 54.000], ["M9", 67.560, 60.000], ["M9", 67.560, 66.000], ["M9", 61.960, 54.000], ["M9", 61.960, 60.000], ["M9", 61.960, 66.000], ["M9", 56.360, 54.000], ["M9", 56.360, 60.000], ["M9", 56.360, 66.000], ["M9", 67.560, 94.000], ["M9", 67.560, 100.000], ["M9", 67.560, 106.000], ["M9", 61.960, 94.000], ["M9", 61.960, 100.000], ["M9", 61.960, 106.000], ["M9", 56.360, 94.000], ["M9", 56.360, 100.000], ["M9", 56.360, 106.000], ["M9", 67.560, 134.000], ["M9", 67.560, 140.000], ["M9", 67.560, 146.000], ["M9", 61.960, 134.000], ["M9", 61.960, 140.000], ["M9", 61.960, 146.000], ["M9", 56.360, 134.000], ["M9", 56.360, 140.000], ["M9", 56.360, 146.000], ["M9", 67.560, 174.000], ["M9", 67.560, 180.000], ["M9", 61.960, 174.000], ["M9", 61.960, 180.000], ["M9", 56.360, 174.000], ["M9", 56.360, 180.000], ["M9", 145.960, 14.000], ["M9", 145.960, 20.000], ["M9", 145.960, 26.000], ["M9", 140.360, 14.000], ["M9", 140.360, 20.000], ["M9", 140.360, 26.000], ["M9", 134.760, 14.000], ["M9", 134.760, 20.000], ["M9", 134.760, 26.000], ["M9", 145.960, 54.000], ["M9", 145.960, 60.000], ["M9", 145.960, 66.000], ["M9", 140.360, 54.000], ["M9", 140.360, 60.000], ["M9", 140.360, 66.000], ["M9", 134.760, 54.000], ["M9", 134.760, 60.000], ["M9", 134.760, 66.000], ["M9", 145.960, 94.000], ["M9", 145.960, 100.000], ["M9", 145.960, 106.000], ["M9", 140.360, 94.000], ["M9", 140.360, 100.000], ["M9", 140.360, 106.000], ["M9", 134.760, 94.000], ["M9", 134.760, 100.000], ["M9", 134.760, 106.000], ["M9", 145.960, 134.000], ["M9", 145.960, 140.000], ["M9", 145.960, 146.000], ["M9", 140.360, 134.000], ["M9", 140.360, 140.000], ["M9", 140.360, 146.000], ["M9", 134.760, 134.000], ["M9", 134.760, 140.000], ["M9", 134.760, 146.000], ["M9", 145.960, 174.000], ["M9", 145.960, 180.000], ["M9", 140.360, 174.000], ["M9", 140.360, 180.000], ["M9", 134.760, 174.000], ["M9", 134.760, 180.000]]
