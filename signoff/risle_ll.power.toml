# Bump feed points for sign-off, written by flow/pdn.tcl from the floorplan (make power-sources)
[power]
sources.VSS = [["M9", 14.360, 5.530], ["M9", 14.360, 11.530], ["M9", 14.360, 17.530], ["M9", 8.760, 5.530], ["M9", 8.760, 11.530], ["M9", 8.760, 17.530], ["M9", 3.160, 5.530], ["M9", 3.160, 11.530], ["M9", 3.160, 17.530], ["M9", 14.360, 85.530], ["M9", 14.360, 91.530], ["M9", 14.360, 97.530], ["M9", 8.760, 85.530], ["M9", 8.760, 91.530], ["M9", 8.760, 97.530], ["M9", 3.160, 85.530], ["M9", 3.160, 91.530], ["M9", 3.160, 97.530], ["M9", 53.560, 45.530], ["M9", 53.560, 51.530], ["M9", 53.560, 57.530], ["M9", 47.960, 45.530], ["M9", 47.960, 51.530], ["M9", 47.960, 57.530], ["M9", 42.360, 45.530], ["M9", 42.360, 51.530], ["M9", 42.360, 57.530], ["M9", 53.560, 125.530], ["M9", 53.560, 131.530], ["M9", 53.560, 137.530], ["M9", 47.960, 125.530], ["M9", 47.960, 131.530], ["M9", 47.960, 137.530], ["M9", 42.360, 125.530], ["M9", 42.360, 131.530], ["M9", 42.360, 137.530], ["M9", 92.760, 5.530], ["M9", 92.760, 11.530], ["M9", 92.760, 17.530], ["M9", 87.160, 5.530], ["M9", 87.160, 11.530], ["M9", 87.160, 17.530], ["M9", 92.760, 85.530], ["M9", 92.760, 91.530], ["M9", 92.760, 97.530], ["M9", 87.160, 85.530], ["M9", 87.160, 91.530], ["M9", 87.160, 97.530], ["M9", 92.760, 165.530], ["M9", 92.760, 171.530], ["M9", 92.760, 177.530], ["M9", 87.160, 165.530], ["M9", 87.160, 171.530], ["M9", 87.160, 177.530], ["M9", 137.560, 45.530], ["M9", 137.560, 51.530], ["M9", 137.560, 57.530], ["M9", 131.960, 45.530], ["M9", 131.960, 51.530], ["M9", 131.960, 57.530], ["M9", 126.360, 45.530], ["M9", 126.360, 51.530], ["M9", 126.360, 57.530], ["M9", 137.560, 125.530], ["M9", 137.560, 131.530], ["M9", 137.560, 137.530], ["M9", 131.960, 125.530], ["M9", 131.960, 131.530], ["M9", 131.960, 137.530], ["M9", 126.360, 125.530], ["M9", 126.360, 131.530], ["M9", 126.360, 137.530], ["M9", 176.760, 5.530], ["M9", 176.760, 11.530], ["M9", 176.760, 17.530], ["M9", 171.160, 5.530], ["M9", 171.160, 11.530], ["M9", 171.160, 17.530], ["M9", 165.560, 5.530], ["M9", 165.560, 11.530], ["M9", 165.560, 17.530], ["M9", 176.760, 85.530], ["M9", 176.760, 91.530], ["M9", 176.760, 97.530], ["M9", 171.160, 85.530], ["M9", 171.160, 91.530], ["M9", 171.160, 97.530], ["M9", 165.560, 85.530], ["M9", 165.560, 91.530], ["M9", 165.560, 97.530], ["M9", 176.760, 165.530], ["M9", 176.760, 171.530], ["M9", 176.760, 177.530], ["M9", 171.160, 165.530], ["M9", 171.160, 171.530], ["M9", 171.160, 177.530], ["M9", 165.560, 165.530], ["M9", 165.560, 171.530], ["M9", 165.560, 177.530], ["M9", 215.960, 45.530], ["M9", 215.960, 51.530], ["M9", 215.960, 57.530], ["M9", 210.360, 45.530], ["M9", 210.360, 51.530], ["M9", 210.360, 57.530], ["M9", 204.760, 45.530], ["M9", 204.760, 51.530], ["M9", 204.760, 57.530], ["M9", 215.960, 125.530], ["M9", 215.960, 131.530], ["M9", 215.960, 137.530], ["M9", 210.360, 125.530], ["M9", 210.360, 131.530], ["M9", 210.360, 137.530], ["M9", 204.760, 125.530], ["M9", 204.760, 131.530], ["M9", 204.760, 137.530]]
sources.VDD = [["M9", 17.160, 45.530], ["M9", 17.160, 51.530], ["M9", 17.160, 57.530], ["M9", 11.560, 45.530], ["M9", 11.560, 51.530], ["M9", 11.560, 57.530], ["M9", 5.960, 45.530], ["M9", 5.960, 51.530], ["M9", 5.960, 57.530], ["M9", 17.160, 125.530], ["M9", 17.160, 131.530], ["M9", 17.160, 137.530], ["M9", 11.560, 125.530], ["M9", 11.560, 131.530], ["M9", 11.560, 137.530], ["M9", 5.960, 125.530], ["M9", 5.960, 131.530], ["M9", 5.960, 137.530], ["M9", 56.360, 5.530], ["M9", 56.360, 11.530], ["M9", 56.360, 17.530], ["M9", 50.760, 5.530], ["M9", 50.760, 11.530], ["M9", 50.760, 17.530], ["M9", 45.160, 5.530], ["M9", 45.160, 11.530], ["M9", 45.160, 17.530], ["M9", 56.360, 85.530], ["M9", 56.360, 91.530], ["M9", 56.360, 97.530], ["M9", 50.760, 85.530], ["M9", 50.760, 91.530], ["M9", 50.760, 97.530], ["M9", 45.160, 85.530], ["M9", 45.160, 91.530], ["M9", 45.160, 97.530], ["M9", 56.360, 165.530], ["M9", 56.360, 171.530], ["M9", 56.360, 177.530], ["M9", 50.760, 165.530], ["M9", 50.760, 171.530], ["M9", 50.760, 177.530], ["M9", 45.160, 165.530], ["M9", 45.160, 171.530], ["M9", 45.160, 177.530], ["M9", 95.560, 45.530], ["M9", 95.560, 51.530], ["M9", 95.560, 57.530], ["M9", 89.960, 45.530], ["M9", 89.960, 51.530], ["M9", 89.960, 57.530], ["M9", 84.360, 45.530], ["M9", 84.360, 51.530], ["M9", 84.360, 57.530], ["M9", 95.560, 125.530], ["M9", 95.560, 131.530], ["M9", 95.560, 137.530], ["M9", 89.960, 125.530], ["M9", 89.960, 131.530], ["M9", 89.960, 137.530], ["M9", 84.360, 125.530], ["M9", 84.360, 131.530], ["M9", 84.360, 137.530], ["M9", 134.760, 5.530], ["M9", 134.760, 11.530], ["M9", 134.760, 17.530], ["M9", 129.160, 5.530], ["M9", 129.160, 11.530], ["M9", 129.160, 17.530], ["M9", 123.560, 5.530], ["M9", 123.560, 11.530], ["M9", 123.560, 17.530], ["M9", 134.760, 85.530], ["M9", 134.760, 91.530], ["M9", 134.760, 97.530], ["M9", 129.160, 85.530], ["M9", 129.160, 91.530], ["M9", 129.160, 97.530], ["M9", 123.560, 85.530], ["M9", 123.560, 91.530], ["M9", 123.560, 97.530], ["M9", 134.760, 165.530], ["M9", 134.760, 171.530], ["M9", 134.760, 177.530], ["M9", 129.160, 165.530], ["M9", 129.160, 171.530], ["M9", 129.160, 177.530], ["M9", 123.560, 165.530], ["M9", 123.560, 171.530], ["M9", 123.560, 177.530], ["M9", 173.960, 45.530], ["M9", 173.960, 51.530], ["M9", 173.960, 57.530], ["M9", 168.360, 45.530], ["M9", 168.360, 51.530], ["M9", 168.360, 57.530], ["M9", 162.760, 45.530], ["M9", 162.760, 51.530], ["M9", 162.760, 57.530], ["M9", 173.960, 125.530], ["M9", 173.960, 131.530], ["M9", 173.960, 137.530], ["M9", 168.360, 125.530], ["M9", 168.360, 131.530], ["M9", 168.360, 137.530], ["M9", 162.760, 125.530], ["M9", 162.760, 131.530], ["M9", 162.760, 137.530], ["M9", 213.160, 5.530], ["M9", 213.160, 11.530], ["M9", 213.160, 17.530], ["M9", 207.560, 5.530], ["M9", 207.560, 11.530], ["M9", 207.560, 17.530], ["M9", 201.960, 5.530], ["M9", 201.960, 11.530], ["M9", 201.960, 17.530], ["M9", 213.160, 85.530], ["M9", 213.160, 91.530], ["M9", 213.160, 97.530], ["M9", 207.560, 85.530], ["M9", 207.560, 91.530], ["M9", 207.560, 97.530], ["M9", 201.960, 85.530], ["M9", 201.960, 91.530], ["M9", 201.960, 97.530], ["M9", 213.160, 165.530], ["M9", 213.160, 171.530], ["M9", 213.160, 177.530], ["M9", 207.560, 165.530], ["M9", 207.560, 171.530], ["M9", 207.560, 177.530], ["M9", 201.960, 165.530], ["M9", 201.960, 171.530], ["M9", 201.960, 177.530]]
