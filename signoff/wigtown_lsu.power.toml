# Feed points of the top's grid, on its M9 straps every 50 um (written by the power grid step)
[power]
sources.VDD = [["M9", 204.080, 25.000], ["M9", 204.080, 75.000], ["M9", 204.080, 125.000], ["M9", 204.080, 175.000], ["M9", 204.080, 225.000], ["M9", 204.080, 275.000], ["M9", 204.080, 325.000], ["M9", 204.080, 375.000], ["M9", 182.480, 25.000], ["M9", 182.480, 75.000], ["M9", 182.480, 125.000], ["M9", 182.480, 175.000], ["M9", 182.480, 225.000], ["M9", 182.480, 275.000], ["M9", 182.480, 325.000], ["M9", 182.480, 375.000], ["M9", 160.880, 25.000], ["M9", 160.880, 75.000], ["M9", 160.880, 125.000], ["M9", 160.880, 175.000], ["M9", 160.880, 225.000], ["M9", 160.880, 275.000], ["M9", 160.880, 325.000], ["M9", 160.880, 375.000], ["M9", 139.280, 25.000], ["M9", 139.280, 75.000], ["M9", 139.280, 125.000], ["M9", 139.280, 175.000], ["M9", 139.280, 225.000], ["M9", 139.280, 275.000], ["M9", 139.280, 325.000], ["M9", 139.280, 375.000], ["M9", 117.680, 25.000], ["M9", 117.680, 75.000], ["M9", 117.680, 125.000], ["M9", 117.680, 175.000], ["M9", 117.680, 225.000], ["M9", 117.680, 275.000], ["M9", 117.680, 325.000], ["M9", 117.680, 375.000], ["M9", 96.080, 25.000], ["M9", 96.080, 75.000], ["M9", 96.080, 125.000], ["M9", 96.080, 175.000], ["M9", 96.080, 225.000], ["M9", 96.080, 275.000], ["M9", 96.080, 325.000], ["M9", 96.080, 375.000], ["M9", 74.480, 25.000], ["M9", 74.480, 75.000], ["M9", 74.480, 125.000], ["M9", 74.480, 175.000], ["M9", 74.480, 225.000], ["M9", 74.480, 275.000], ["M9", 74.480, 325.000], ["M9", 74.480, 375.000], ["M9", 52.880, 25.000], ["M9", 52.880, 75.000], ["M9", 52.880, 125.000], ["M9", 52.880, 175.000], ["M9", 52.880, 225.000], ["M9", 52.880, 275.000], ["M9", 52.880, 325.000], ["M9", 52.880, 375.000], ["M9", 31.280, 25.000], ["M9", 31.280, 75.000], ["M9", 31.280, 125.000], ["M9", 31.280, 175.000], ["M9", 31.280, 225.000], ["M9", 31.280, 275.000], ["M9", 31.280, 325.000], ["M9", 31.280, 375.000], ["M9", 9.680, 25.000], ["M9", 9.680, 75.000], ["M9", 9.680, 125.000], ["M9", 9.680, 175.000], ["M9", 9.680, 225.000], ["M9", 9.680, 275.000], ["M9", 9.680, 325.000], ["M9", 9.680, 375.000]]
sources.VSS = [["M9", 201.480, 25.000], ["M9", 201.480, 75.000], ["M9", 201.480, 125.000], ["M9", 201.480, 175.000], ["M9", 201.480, 225.000], ["M9", 201.480, 275.000], ["M9", 201.480, 325.000], ["M9", 201.480, 375.000], ["M9", 179.880, 25.000], ["M9", 179.880, 75.000], ["M9", 179.880, 125.000], ["M9", 179.880, 175.000], ["M9", 179.880, 225.000], ["M9", 179.880, 275.000], ["M9", 179.880, 325.000], ["M9", 179.880, 375.000], ["M9", 158.280, 25.000], ["M9", 158.280, 75.000], ["M9", 158.280, 125.000], ["M9", 158.280, 175.000], ["M9", 158.280, 225.000], ["M9", 158.280, 275.000], ["M9", 158.280, 325.000], ["M9", 158.280, 375.000], ["M9", 136.680, 25.000], ["M9", 136.680, 75.000], ["M9", 136.680, 125.000], ["M9", 136.680, 175.000], ["M9", 136.680, 225.000], ["M9", 136.680, 275.000], ["M9", 136.680, 325.000], ["M9", 136.680, 375.000], ["M9", 115.080, 25.000], ["M9", 115.080, 75.000], ["M9", 115.080, 125.000], ["M9", 115.080, 175.000], ["M9", 115.080, 225.000], ["M9", 115.080, 275.000], ["M9", 115.080, 325.000], ["M9", 115.080, 375.000], ["M9", 93.480, 25.000], ["M9", 93.480, 75.000], ["M9", 93.480, 125.000], ["M9", 93.480, 175.000], ["M9", 93.480, 225.000], ["M9", 93.480, 275.000], ["M9", 93.480, 325.000], ["M9", 93.480, 375.000], ["M9", 71.880, 25.000], ["M9", 71.880, 75.000], ["M9", 71.880, 125.000], ["M9", 71.880, 175.000], ["M9", 71.880, 225.000], ["M9", 71.880, 275.000], ["M9", 71.880, 325.000], ["M9", 71.880, 375.000], ["M9", 50.280, 25.000], ["M9", 50.280, 75.000], ["M9", 50.280, 125.000], ["M9", 50.280, 175.000], ["M9", 50.280, 225.000], ["M9", 50.280, 275.000], ["M9", 50.280, 325.000], ["M9", 50.280, 375.000], ["M9", 28.680, 25.000], ["M9", 28.680, 75.000], ["M9", 28.680, 125.000], ["M9", 28.680, 175.000], ["M9", 28.680, 225.000], ["M9", 28.680, 275.000], ["M9", 28.680, 325.000], ["M9", 28.680, 375.000], ["M9", 7.080, 25.000], ["M9", 7.080, 75.000], ["M9", 7.080, 125.000], ["M9", 7.080, 175.000], ["M9", 7.080, 225.000], ["M9", 7.080, 275.000], ["M9", 7.080, 325.000], ["M9", 7.080, 375.000]]
