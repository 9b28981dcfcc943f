# Supply feed points at the bump pads, written by flow/pecan_tlu/bumps.py from the routed top's DEF.
# Do not edit: run 'make bumps-top' after the grid changes.

[power]
sources.VDD = [["M9", 27.280, 17.000], ["M9", 27.280, 18.000], ["M9", 27.280, 19.000], ["M9", 27.280, 20.000], ["M9", 27.280, 21.000], ["M9", 27.280, 22.000], ["M9", 27.280, 23.000], ["M9", 27.280, 24.000], ["M9", 27.280, 25.000], ["M9", 27.280, 26.000], ["M9", 27.280, 27.000], ["M9", 27.280, 28.000], ["M9", 27.280, 29.000], ["M9", 27.280, 30.000], ["M9", 27.280, 31.000], ["M9", 27.280, 32.000], ["M9", 27.280, 33.000], ["M9", 27.280, 67.000], ["M9", 27.280, 68.000], ["M9", 27.280, 69.000], ["M9", 27.280, 70.000], ["M9", 27.280, 71.000], ["M9", 27.280, 72.000], ["M9", 27.280, 73.000], ["M9", 27.280, 74.000], ["M9", 27.280, 75.000], ["M9", 27.280, 76.000], ["M9", 27.280, 77.000], ["M9", 27.280, 78.000], ["M9", 27.280, 79.000], ["M9", 27.280, 80.000], ["M9", 27.280, 81.000], ["M9", 27.280, 82.000], ["M9", 27.280, 83.000], ["M9", 27.280, 117.000], ["M9", 27.280, 118.000], ["M9", 27.280, 119.000], ["M9", 27.280, 120.000], ["M9", 27.280, 121.000], ["M9", 27.280, 122.000], ["M9", 27.280, 123.000], ["M9", 27.280, 124.000], ["M9", 27.280, 125.000], ["M9", 27.280, 126.000], ["M9", 27.280, 127.000], ["M9", 27.280, 128.000], ["M9", 27.280, 129.000], ["M9", 27.280, 130.000], ["M9", 27.280, 131.000], ["M9", 27.280, 132.000], ["M9", 27.280, 133.000], ["M9", 27.280, 167.000], ["M9", 27.280, 168.000], ["M9", 27.280, 169.000], ["M9", 27.280, 170.000], ["M9", 27.280, 171.000], ["M9", 27.280, 172.000], ["M9", 27.280, 173.000], ["M9", 27.280, 174.000], ["M9", 27.280, 175.000], ["M9", 27.280, 176.000], ["M9", 27.280, 177.000], ["M9", 27.280, 178.000], ["M9", 27.280, 179.000], ["M9", 27.280, 180.000], ["M9", 27.280, 181.000], ["M9", 27.280, 182.000], ["M9", 27.280, 183.000], ["M9", 81.280, 17.000], ["M9", 81.280, 18.000], ["M9", 81.280, 19.000], ["M9", 81.280, 20.000], ["M9", 81.280, 21.000], ["M9", 81.280, 22.000], ["M9", 81.280, 23.000], ["M9", 81.280, 24.000], ["M9", 81.280, 25.000], ["M9", 81.280, 26.000], ["M9", 81.280, 27.000], ["M9", 81.280, 28.000], ["M9", 81.280, 29.000], ["M9", 81.280, 30.000], ["M9", 81.280, 31.000], ["M9", 81.280, 32.000], ["M9", 81.280, 33.000], ["M9", 70.480, 17.000], ["M9", 70.480, 18.000], ["M9", 70.480, 19.000], ["M9", 70.480, 20.000], ["M9", 70.480, 21.000], ["M9", 70.480, 22.000], ["M9", 70.480, 23.000], ["M9", 70.480, 24.000], ["M9", 70.480, 25.000], ["M9", 70.480, 26.000], ["M9", 70.480, 27.000], ["M9", 70.480, 28.000], ["M9", 70.480, 29.000], ["M9", 70.480, 30.000], ["M9", 70.480, 31.000], ["M9", 70.480, 32.000], ["M9", 70.480, 33.000], ["M9", 81.280, 67.000], ["M9", 81.280, 68.000], ["M9", 81.280, 69.000], ["M9", 81.280, 70.000], ["M9", 81.280, 71.000], ["M9", 81.280, 72.000], ["M9", 81.280, 73.000], ["M9", 81.280, 74.000], ["M9", 81.280, 75.000], ["M9", 81.280, 76.000], ["M9", 81.280, 77.000], ["M9", 81.280, 78.000], ["M9", 81.280, 79.000], ["M9", 81.280, 80.000], ["M9", 81.280, 81.000], ["M9", 81.280, 82.000], ["M9", 81.280, 83.000], ["M9", 70.480, 67.000], ["M9", 70.480, 68.000], ["M9", 70.480, 69.000], ["M9", 70.480, 70.000], ["M9", 70.480, 71.000], ["M9", 70.480, 72.000], ["M9", 70.480, 73.000], ["M9", 70.480, 74.000], ["M9", 70.480, 75.000], ["M9", 70.480, 76.000], ["M9", 70.480, 77.000], ["M9", 70.480, 78.000], ["M9", 70.480, 79.000], ["M9", 70.480, 80.000], ["M9", 70.480, 81.000], ["M9", 70.480, 82.000], ["M9", 70.480, 83.000], ["M9", 81.280, 117.000], ["M9", 81.280, 118.000], ["M9", 81.280, 119.000], ["M9", 81.280, 120.000], ["M9", 81.280, 121.000], ["M9", 81.280, 122.000], ["M9", 81.280, 123.000], ["M9", 81.280, 124.000], ["M9", 81.280, 125.000], ["M9", 81.280, 126.000], ["M9", 81.280, 127.000], ["M9", 81.280, 128.000], ["M9", 81.280, 129.000], ["M9", 81.280, 130.000], ["M9", 81.280, 131.000], ["M9", 81.280, 132.000], ["M9", 81.280, 133.000], ["M9", 70.480, 117.000], ["M9", 70.480, 118.000], ["M9", 70.480, 119.000], ["M9", 70.480, 120.000], ["M9", 70.480, 121.000], ["M9", 70.480, 122.000], ["M9", 70.480, 123.000], ["M9", 70.480, 124.000], ["M9", 70.480, 125.000], ["M9", 70.480, 126.000], ["M9", 70.480, 127.000], ["M9", 70.480, 128.000], ["M9", 70.480, 129.000], ["M9", 70.480, 130.000], ["M9", 70.480, 131.000], ["M9", 70.480, 132.000], ["M9", 70.480, 133.000], ["M9", 81.280, 167.000], ["M9", 81.280, 168.000], ["M9", 81.280, 169.000], ["M9", 81.280, 170.000], ["M9", 81.280, 171.000], ["M9", 81.280, 172.000], ["M9", 81.280, 173.000], ["M9", 81.280, 174.000], ["M9", 81.280, 175.000], ["M9", 81.280, 176.000], ["M9", 81.280, 177.000], ["M9", 81.280, 178.000], ["M9", 81.280, 179.000], ["M9", 81.280, 180.000], ["M9", 81.280, 181.000], ["M9", 81.280, 182.000], ["M9", 81.280, 183.000], ["M9", 70.480, 167.000], ["M9", 70.480, 168.000], ["M9", 70.480, 169.000], ["M9", 70.480, 170.000], ["M9", 70.480, 171.000], ["M9", 70.480, 172.000], ["M9", 70.480, 173.000], ["M9", 70.480, 174.000], ["M9", 70.480, 175.000], ["M9", 70.480, 176.000], ["M9", 70.480, 177.000], ["M9", 70.480, 178.000], ["M9", 70.480, 179.000], ["M9", 70.480, 180.000], ["M9", 70.480, 181.000], ["M9", 70.480, 182.000], ["M9", 70.480, 183.000], ["M9", 124.480, 17.000], ["M9", 124.480, 18.000], ["M9", 124.480, 19.000], ["M9", 124.480, 20.000], ["M9", 124.480, 21.000], ["M9", 124.480, 22.000], ["M9", 124.480, 23.000], ["M9", 124.480, 24.000], ["M9", 124.480, 25.000], ["M9", 124.480, 26.000], ["M9", 124.480, 27.000], ["M9", 124.480, 28.000], ["M9", 124.480, 29.000], ["M9", 124.480, 30.000], ["M9", 124.480, 31.000], ["M9", 124.480, 32.000], ["M9", 124.480, 33.000], ["M9", 124.480, 67.000], ["M9", 124.480, 68.000], ["M9", 124.480, 69.000], ["M9", 124.480, 70.000], ["M9", 124.480, 71.000], ["M9", 124.480, 72.000], ["M9", 124.480, 73.000], ["M9", 124.480, 74.000], ["M9", 124.480, 75.000], ["M9", 124.480, 76.000], ["M9", 124.480, 77.000], ["M9", 124.480, 78.000], ["M9", 124.480, 79.000], ["M9", 124.480, 80.000], ["M9", 124.480, 81.000], ["M9", 124.480, 82.000], ["M9", 124.480, 83.000], ["M9", 124.480, 117.000], ["M9", 124.480, 118.000], ["M9", 124.480, 119.000], ["M9", 124.480, 120.000], ["M9", 124.480, 121.000], ["M9", 124.480, 122.000], ["M9", 124.480, 123.000], ["M9", 124.480, 124.000], ["M9", 124.480, 125.000], ["M9", 124.480, 126.000], ["M9", 124.480, 127.000], ["M9", 124.480, 128.000], ["M9", 124.480, 129.000], ["M9", 124.480, 130.000], ["M9", 124.480, 131.000], ["M9", 124.480, 132.000], ["M9", 124.480, 133.000], ["M9", 124.480, 167.000], ["M9", 124.480, 168.000], ["M9", 124.480, 169.000], ["M9", 124.480, 170.000], ["M9", 124.480, 171.000], ["M9", 124.480, 172.000], ["M9", 124.480, 173.000], ["M9", 124.480, 174.000], ["M9", 124.480, 175.000], ["M9", 124.480, 176.000], ["M9", 124.480, 177.000], ["M9", 124.480, 178.000], ["M9", 124.480, 179.000], ["M9", 124.480, 180.000], ["M9", 124.480, 181.000], ["M9", 124.480, 182.000], ["M9", 124.480, 183.000], ["M9", 178.480, 17.000], ["M9", 178.480, 18.000], ["M9", 178.480, 19.000], ["M9", 178.480, 20.000], ["M9", 178.480, 21.000], ["M9", 178.480, 22.000], ["M9", 178.480, 23.000], ["M9", 178.480, 24.000], ["M9", 178.480, 25.000], ["M9", 178.480, 26.000], ["M9", 178.480, 27.000], ["M9", 178.480, 28.000], ["M9", 178.480, 29.000], ["M9", 178.480, 30.000], ["M9", 178.480, 31.000], ["M9", 178.480, 32.000], ["M9", 178.480, 33.000], ["M9", 167.680, 17.000], ["M9", 167.680, 18.000], ["M9", 167.680, 19.000], ["M9", 167.680, 20.000], ["M9", 167.680, 21.000], ["M9", 167.680, 22.000], ["M9", 167.680, 23.000], ["M9", 167.680, 24.000], ["M9", 167.680, 25.000], ["M9", 167.680, 26.000], ["M9", 167.680, 27.000], ["M9", 167.680, 28.000], ["M9", 167.680, 29.000], ["M9", 167.680, 30.000], ["M9", 167.680, 31.000], ["M9", 167.680, 32.000], ["M9", 167.680, 33.000], ["M9", 178.480, 67.000], ["M9", 178.480, 68.000], ["M9", 178.480, 69.000], ["M9", 178.480, 70.000], ["M9", 178.480, 71.000], ["M9", 178.480, 72.000], ["M9", 178.480, 73.000], ["M9", 178.480, 74.000], ["M9", 178.480, 75.000], ["M9", 178.480, 76.000], ["M9", 178.480, 77.000], ["M9", 178.480, 78.000], ["M9", 178.480, 79.000], ["M9", 178.480, 80.000], ["M9", 178.480, 81.000], ["M9", 178.480, 82.000], ["M9", 178.480, 83.000], ["M9", 167.680, 67.000], ["M9", 167.680, 68.000], ["M9", 167.680, 69.000], ["M9", 167.680, 70.000], ["M9", 167.680, 71.000], ["M9", 167.680, 72.000], ["M9", 167.680, 73.000], ["M9", 167.680, 74.000], ["M9", 167.680, 75.000], ["M9", 167.680, 76.000], ["M9", 167.680, 77.000], ["M9", 167.680, 78.000], ["M9", 167.680, 79.000], ["M9", 167.680, 80.000], ["M9", 167.680, 81.000], ["M9", 167.680, 82.000], ["M9", 167.680, 83.000], ["M9", 178.480, 117.000], ["M9", 178.480, 118.000], ["M9", 178.480, 119.000], ["M9", 178.480, 120.000], ["M9", 178.480, 121.000], ["M9", 178.480, 122.000], ["M9", 178.480, 123.000], ["M9", 178.480, 124.000], ["M9", 178.480, 125.000], ["M9", 178.480, 126.000], ["M9", 178.480, 127.000], ["M9", 178.480, 128.000], ["M9", 178.480, 129.000], ["M9", 178.480, 130.000], ["M9", 178.480, 131.000], ["M9", 178.480, 132.000], ["M9", 178.480, 133.000], ["M9", 167.680, 117.000], ["M9", 167.680, 118.000], ["M9", 167.680, 119.000], ["M9", 167.680, 120.000], ["M9", 167.680, 121.000], ["M9", 167.680, 122.000], ["M9", 167.680, 123.000], ["M9", 167.680, 124.000], ["M9", 167.680, 125.000], ["M9", 167.680, 126.000], ["M9", 167.680, 127.000], ["M9", 167.680, 128.000], ["M9", 167.680, 129.000], ["M9", 167.680, 130.000], ["M9", 167.680, 131.000], ["M9", 167.680, 132.000], ["M9", 167.680, 133.000], ["M9", 178.480, 167.000], ["M9", 178.480, 168.000], ["M9", 178.480, 169.000], ["M9", 178.480, 170.000], ["M9", 178.480, 171.000], ["M9", 178.480, 172.000], ["M9", 178.480, 173.000], ["M9", 178.480, 174.000], ["M9", 178.480, 175.000], ["M9", 178.480, 176.000], ["M9", 178.480, 177.000], ["M9", 178.480, 178.000], ["M9", 178.480, 179.000], ["M9", 178.480, 180.000], ["M9", 178.480, 181.000], ["M9", 178.480, 182.000], ["M9", 178.480, 183.000], ["M9", 167.680, 167.000], ["M9", 167.680, 168.000], ["M9", 167.680, 169.000], ["M9", 167.680, 170.000], ["M9", 167.680, 171.000], ["M9", 167.680, 172.000], ["M9", 167.680, 173.000], ["M9", 167.680, 174.000], ["M9", 167.680, 175.000], ["M9", 167.680, 176.000], ["M9", 167.680, 177.000], ["M9", 167.680, 178.000], ["M9", 167.680, 179.000], ["M9", 167.680, 180.000], ["M9", 167.680, 181.000], ["M9", 167.680, 182.000], ["M9", 167.680, 183.000], ["M9", 232.480, 17.000], ["M9", 232.480, 18.000], ["M9", 232.480, 19.000], ["M9", 232.480, 20.000], ["M9", 232.480, 21.000], ["M9", 232.480, 22.000], ["M9", 232.480, 23.000], ["M9", 232.480, 24.000], ["M9", 232.480, 25.000], ["M9", 232.480, 26.000], ["M9", 232.480, 27.000], ["M9", 232.480, 28.000], ["M9", 232.480, 29.000], ["M9", 232.480, 30.000], ["M9", 232.480, 31.000], ["M9", 232.480, 32.000], ["M9", 232.480, 33.000], ["M9", 221.680, 17.000], ["M9", 221.680, 18.000], ["M9", 221.680, 19.000], ["M9", 221.680, 20.000], ["M9", 221.680, 21.000], ["M9", 221.680, 22.000], ["M9", 221.680, 23.000], ["M9", 221.680, 24.000], ["M9", 221.680, 25.000], ["M9", 221.680, 26.000], ["M9", 221.680, 27.000], ["M9", 221.680, 28.000], ["M9", 221.680, 29.000], ["M9", 221.680, 30.000], ["M9", 221.680, 31.000], ["M9", 221.680, 32.000], ["M9", 221.680, 33.000], ["M9", 232.480, 67.000], ["M9", 232.480, 68.000], ["M9", 232.480, 69.000], ["M9", 232.480, 70.000], ["M9", 232.480, 71.000], ["M9", 232.480, 72.000], ["M9", 232.480, 73.000], ["M9", 232.480, 74.000], ["M9", 232.480, 75.000], ["M9", 232.480, 76.000], ["M9", 232.480, 77.000], ["M9", 232.480, 78.000], ["M9", 232.480, 79.000], ["M9", 232.480, 80.000], ["M9", 232.480, 81.000], ["M9", 232.480, 82.000], ["M9", 232.480, 83.000], ["M9", 221.680, 67.000], ["M9", 221.680, 68.000], ["M9", 221.680, 69.000], ["M9", 221.680, 70.000], ["M9", 221.680, 71.000], ["M9", 221.680, 72.000], ["M9", 221.680, 73.000], ["M9", 221.680, 74.000], ["M9", 221.680, 75.000], ["M9", 221.680, 76.000], ["M9", 221.680, 77.000], ["M9", 221.680, 78.000], ["M9", 221.680, 79.000], ["M9", 221.680, 80.000], ["M9", 221.680, 81.000], ["M9", 221.680, 82.000], ["M9", 221.680, 83.000], ["M9", 232.480, 117.000], ["M9", 232.480, 118.000], ["M9", 232.480, 119.000], ["M9", 232.480, 120.000], ["M9", 232.480, 121.000], ["M9", 232.480, 122.000], ["M9", 232.480, 123.000], ["M9", 232.480, 124.000], ["M9", 232.480, 125.000], ["M9", 232.480, 126.000], ["M9", 232.480, 127.000], ["M9", 232.480, 128.000], ["M9", 232.480, 129.000], ["M9", 232.480, 130.000], ["M9", 232.480, 131.000], ["M9", 232.480, 132.000], ["M9", 232.480, 133.000], ["M9", 221.680, 117.000], ["M9", 221.680, 118.000], ["M9", 221.680, 119.000], ["M9", 221.680, 120.000], ["M9", 221.680, 121.000], ["M9", 221.680, 122.000], ["M9", 221.680, 123.000], ["M9", 221.680, 124.000], ["M9", 221.680, 125.000], ["M9", 221.680, 126.000], ["M9", 221.680, 127.000], ["M9", 221.680, 128.000], ["M9", 221.680, 129.000], ["M9", 221.680, 130.000], ["M9", 221.680, 131.000], ["M9", 221.680, 132.000], ["M9", 221.680, 133.000], ["M9", 232.480, 167.000], ["M9", 232.480, 168.000], ["M9", 232.480, 169.000], ["M9", 232.480, 170.000], ["M9", 232.480, 171.000], ["M9", 232.480, 172.000], ["M9", 232.480, 173.000], ["M9", 232.480, 174.000], ["M9", 232.480, 175.000], ["M9", 232.480, 176.000], ["M9", 232.480, 177.000], ["M9", 232.480, 178.000], ["M9", 232.480, 179.000], ["M9", 232.480, 180.000], ["M9", 232.480, 181.000], ["M9", 232.480, 182.000], ["M9", 232.480, 183.000], ["M9", 221.680, 167.000], ["M9", 221.680, 168.000], ["M9", 221.680, 169.000], ["M9", 221.680, 170.000], ["M9", 221.680, 171.000], ["M9", 221.680, 172.000], ["M9", 221.680, 173.000], ["M9", 221.680, 174.000], ["M9", 221.680, 175.000], ["M9", 221.680, 176.000], ["M9", 221.680, 177.000], ["M9", 221.680, 178.000], ["M9", 221.680, 179.000], ["M9", 221.680, 180.000], ["M9", 221.680, 181.000], ["M9", 221.680, 182.000], ["M9", 221.680, 183.000], ["M9", 275.680, 17.000], ["M9", 275.680, 18.000], ["M9", 275.680, 19.000], ["M9", 275.680, 20.000], ["M9", 275.680, 21.000], ["M9", 275.680, 22.000], ["M9", 275.680, 23.000], ["M9", 275.680, 24.000], ["M9", 275.680, 25.000], ["M9", 275.680, 26.000], ["M9", 275.680, 27.000], ["M9", 275.680, 28.000], ["M9", 275.680, 29.000], ["M9", 275.680, 30.000], ["M9", 275.680, 31.000], ["M9", 275.680, 32.000], ["M9", 275.680, 33.000], ["M9", 275.680, 67.000], ["M9", 275.680, 68.000], ["M9", 275.680, 69.000], ["M9", 275.680, 70.000], ["M9", 275.680, 71.000], ["M9", 275.680, 72.000], ["M9", 275.680, 73.000], ["M9", 275.680, 74.000], ["M9", 275.680, 75.000], ["M9", 275.680, 76.000], ["M9", 275.680, 77.000], ["M9", 275.680, 78.000], ["M9", 275.680, 79.000], ["M9", 275.680, 80.000], ["M9", 275.680, 81.000], ["M9", 275.680, 82.000], ["M9", 275.680, 83.000], ["M9", 275.680, 117.000], ["M9", 275.680, 118.000], ["M9", 275.680, 119.000], ["M9", 275.680, 120.000], ["M9", 275.680, 121.000], ["M9", 275.680, 122.000], ["M9", 275.680, 123.000], ["M9", 275.680, 124.000], ["M9", 275.680, 125.000], ["M9", 275.680, 126.000], ["M9", 275.680, 127.000], ["M9", 275.680, 128.000], ["M9", 275.680, 129.000], ["M9", 275.680, 130.000], ["M9", 275.680, 131.000], ["M9", 275.680, 132.000], ["M9", 275.680, 133.000], ["M9", 275.680, 167.000], ["M9", 275.680, 168.000], ["M9", 275.680, 169.000], ["M9", 275.680, 170.000], ["M9", 275.680, 171.000], ["M9", 275.680, 172.000], ["M9", 275.680, 173.000], ["M9", 275.680, 174.000], ["M9", 275.680, 175.000], ["M9", 275.680, 176.000], ["M9", 275.680, 177.000], ["M9", 275.680, 178.000], ["M9", 275.680, 179.000], ["M9", 275.680, 180.000], ["M9", 275.680, 181.000], ["M9", 275.680, 182.000], ["M9", 275.680, 183.000], ["M9", 329.680, 17.000], ["M9", 329.680, 18.000], ["M9", 329.680, 19.000], ["M9", 329.680, 20.000], ["M9", 329.680, 21.000], ["M9", 329.680, 22.000], ["M9", 329.680, 23.000], ["M9", 329.680, 24.000], ["M9", 329.680, 25.000], ["M9", 329.680, 26.000], ["M9", 329.680, 27.000], ["M9", 329.680, 28.000], ["M9", 329.680, 29.000], ["M9", 329.680, 30.000], ["M9", 329.680, 31.000], ["M9", 329.680, 32.000], ["M9", 329.680, 33.000], ["M9", 318.880, 17.000], ["M9", 318.880, 18.000], ["M9", 318.880, 19.000], ["M9", 318.880, 20.000], ["M9", 318.880, 21.000], ["M9", 318.880, 22.000], ["M9", 318.880, 23.000], ["M9", 318.880, 24.000], ["M9", 318.880, 25.000], ["M9", 318.880, 26.000], ["M9", 318.880, 27.000], ["M9", 318.880, 28.000], ["M9", 318.880, 29.000], ["M9", 318.880, 30.000], ["M9", 318.880, 31.000], ["M9", 318.880, 32.000], ["M9", 318.880, 33.000], ["M9", 329.680, 67.000], ["M9", 329.680, 68.000], ["M9", 329.680, 69.000], ["M9", 329.680, 70.000], ["M9", 329.680, 71.000], ["M9", 329.680, 72.000], ["M9", 329.680, 73.000], ["M9", 329.680, 74.000], ["M9", 329.680, 75.000], ["M9", 329.680, 76.000], ["M9", 329.680, 77.000], ["M9", 329.680, 78.000], ["M9", 329.680, 79.000], ["M9", 329.680, 80.000], ["M9", 329.680, 81.000], ["M9", 329.680, 82.000], ["M9", 329.680, 83.000], ["M9", 318.880, 67.000], ["M9", 318.880, 68.000], ["M9", 318.880, 69.000], ["M9", 318.880, 70.000], ["M9", 318.880, 71.000], ["M9", 318.880, 72.000], ["M9", 318.880, 73.000], ["M9", 318.880, 74.000], ["M9", 318.880, 75.000], ["M9", 318.880, 76.000], ["M9", 318.880, 77.000], ["M9", 318.880, 78.000], ["M9", 318.880, 79.000], ["M9", 318.880, 80.000], ["M9", 318.880, 81.000], ["M9", 318.880, 82.000], ["M9", 318.880, 83.000], ["M9", 329.680, 117.000], ["M9", 329.680, 118.000], ["M9", 329.680, 119.000], ["M9", 329.680, 120.000], ["M9", 329.680, 121.000], ["M9", 329.680, 122.000], ["M9", 329.680, 123.000], ["M9", 329.680, 124.000], ["M9", 329.680, 125.000], ["M9", 329.680, 126.000], ["M9", 329.680, 127.000], ["M9", 329.680, 128.000], ["M9", 329.680, 129.000], ["M9", 329.680, 130.000], ["M9", 329.680, 131.000], ["M9", 329.680, 132.000], ["M9", 329.680, 133.000], ["M9", 318.880, 117.000], ["M9", 318.880, 118.000], ["M9", 318.880, 119.000], ["M9", 318.880, 120.000], ["M9", 318.880, 121.000], ["M9", 318.880, 122.000], ["M9", 318.880, 123.000], ["M9", 318.880, 124.000], ["M9", 318.880, 125.000], ["M9", 318.880, 126.000], ["M9", 318.880, 127.000], ["M9", 318.880, 128.000], ["M9", 318.880, 129.000], ["M9", 318.880, 130.000], ["M9", 318.880, 131.000], ["M9", 318.880, 132.000], ["M9", 318.880, 133.000], ["M9", 329.680, 167.000], ["M9", 329.680, 168.000], ["M9", 329.680, 169.000], ["M9", 329.680, 170.000], ["M9", 329.680, 171.000], ["M9", 329.680, 172.000], ["M9", 329.680, 173.000], ["M9", 329.680, 174.000], ["M9", 329.680, 175.000], ["M9", 329.680, 176.000], ["M9", 329.680, 177.000], ["M9", 329.680, 178.000], ["M9", 329.680, 179.000], ["M9", 329.680, 180.000], ["M9", 329.680, 181.000], ["M9", 329.680, 182.000], ["M9", 329.680, 183.000], ["M9", 318.880, 167.000], ["M9", 318.880, 168.000], ["M9", 318.880, 169.000], ["M9", 318.880, 170.000], ["M9", 318.880, 171.000], ["M9", 318.880, 172.000], ["M9", 318.880, 173.000], ["M9", 318.880, 174.000], ["M9", 318.880, 175.000], ["M9", 318.880, 176.000], ["M9", 318.880, 177.000], ["M9", 318.880, 178.000], ["M9", 318.880, 179.000], ["M9", 318.880, 180.000], ["M9", 318.880, 181.000], ["M9", 318.880, 182.000], ["M9", 318.880, 183.000], ["M9", 372.880, 17.000], ["M9", 372.880, 18.000], ["M9", 372.880, 19.000], ["M9", 372.880, 20.000], ["M9", 372.880, 21.000], ["M9", 372.880, 22.000], ["M9", 372.880, 23.000], ["M9", 372.880, 24.000], ["M9", 372.880, 25.000], ["M9", 372.880, 26.000], ["M9", 372.880, 27.000], ["M9", 372.880, 28.000], ["M9", 372.880, 29.000], ["M9", 372.880, 30.000], ["M9", 372.880, 31.000], ["M9", 372.880, 32.000], ["M9", 372.880, 33.000], ["M9", 372.880, 67.000], ["M9", 372.880, 68.000], ["M9", 372.880, 69.000], ["M9", 372.880, 70.000], ["M9", 372.880, 71.000], ["M9", 372.880, 72.000], ["M9", 372.880, 73.000], ["M9", 372.880, 74.000], ["M9", 372.880, 75.000], ["M9", 372.880, 76.000], ["M9", 372.880, 77.000], ["M9", 372.880, 78.000], ["M9", 372.880, 79.000], ["M9", 372.880, 80.000], ["M9", 372.880, 81.000], ["M9", 372.880, 82.000], ["M9", 372.880, 83.000], ["M9", 372.880, 117.000], ["M9", 372.880, 118.000], ["M9", 372.880, 119.000], ["M9", 372.880, 120.000], ["M9", 372.880, 121.000], ["M9", 372.880, 122.000], ["M9", 372.880, 123.000], ["M9", 372.880, 124.000], ["M9", 372.880, 125.000], ["M9", 372.880, 126.000], ["M9", 372.880, 127.000], ["M9", 372.880, 128.000], ["M9", 372.880, 129.000], ["M9", 372.880, 130.000], ["M9", 372.880, 131.000], ["M9", 372.880, 132.000], ["M9", 372.880, 133.000], ["M9", 372.880, 167.000], ["M9", 372.880, 168.000], ["M9", 372.880, 169.000], ["M9", 372.880, 170.000], ["M9", 372.880, 171.000], ["M9", 372.880, 172.000], ["M9", 372.880, 173.000], ["M9", 372.880, 174.000], ["M9", 372.880, 175.000], ["M9", 372.880, 176.000], ["M9", 372.880, 177.000], ["M9", 372.880, 178.000], ["M9", 372.880, 179.000], ["M9", 372.880, 180.000], ["M9", 372.880, 181.000], ["M9", 372.880, 182.000], ["M9", 372.880, 183.000]]
sources.VSS = [["M9", 57.080, 17.000], ["M9", 57.080, 18.000], ["M9", 57.080, 19.000], ["M9", 57.080, 20.000], ["M9", 57.080, 21.000], ["M9", 57.080, 22.000], ["M9", 57.080, 23.000], ["M9", 57.080, 24.000], ["M9", 57.080, 25.000], ["M9", 57.080, 26.000], ["M9", 57.080, 27.000], ["M9", 57.080, 28.000], ["M9", 57.080, 29.000], ["M9", 57.080, 30.000], ["M9", 57.080, 31.000], ["M9", 57.080, 32.000], ["M9", 57.080, 33.000], ["M9", 46.280, 17.000], ["M9", 46.280, 18.000], ["M9", 46.280, 19.000], ["M9", 46.280, 20.000], ["M9", 46.280, 21.000], ["M9", 46.280, 22.000], ["M9", 46.280, 23.000], ["M9", 46.280, 24.000], ["M9", 46.280, 25.000], ["M9", 46.280, 26.000], ["M9", 46.280, 27.000], ["M9", 46.280, 28.000], ["M9", 46.280, 29.000], ["M9", 46.280, 30.000], ["M9", 46.280, 31.000], ["M9", 46.280, 32.000], ["M9", 46.280, 33.000], ["M9", 57.080, 67.000], ["M9", 57.080, 68.000], ["M9", 57.080, 69.000], ["M9", 57.080, 70.000], ["M9", 57.080, 71.000], ["M9", 57.080, 72.000], ["M9", 57.080, 73.000], ["M9", 57.080, 74.000], ["M9", 57.080, 75.000], ["M9", 57.080, 76.000], ["M9", 57.080, 77.000], ["M9", 57.080, 78.000], ["M9", 57.080, 79.000], ["M9", 57.080, 80.000], ["M9", 57.080, 81.000], ["M9", 57.080, 82.000], ["M9", 57.080, 83.000], ["M9", 46.280, 67.000], ["M9", 46.280, 68.000], ["M9", 46.280, 69.000], ["M9", 46.280, 70.000], ["M9", 46.280, 71.000], ["M9", 46.280, 72.000], ["M9", 46.280, 73.000], ["M9", 46.280, 74.000], ["M9", 46.280, 75.000], ["M9", 46.280, 76.000], ["M9", 46.280, 77.000], ["M9", 46.280, 78.000], ["M9", 46.280, 79.000], ["M9", 46.280, 80.000], ["M9", 46.280, 81.000], ["M9", 46.280, 82.000], ["M9", 46.280, 83.000], ["M9", 57.080, 117.000], ["M9", 57.080, 118.000], ["M9", 57.080, 119.000], ["M9", 57.080, 120.000], ["M9", 57.080, 121.000], ["M9", 57.080, 122.000], ["M9", 57.080, 123.000], ["M9", 57.080, 124.000], ["M9", 57.080, 125.000], ["M9", 57.080, 126.000], ["M9", 57.080, 127.000], ["M9", 57.080, 128.000], ["M9", 57.080, 129.000], ["M9", 57.080, 130.000], ["M9", 57.080, 131.000], ["M9", 57.080, 132.000], ["M9", 57.080, 133.000], ["M9", 46.280, 117.000], ["M9", 46.280, 118.000], ["M9", 46.280, 119.000], ["M9", 46.280, 120.000], ["M9", 46.280, 121.000], ["M9", 46.280, 122.000], ["M9", 46.280, 123.000], ["M9", 46.280, 124.000], ["M9", 46.280, 125.000], ["M9", 46.280, 126.000], ["M9", 46.280, 127.000], ["M9", 46.280, 128.000], ["M9", 46.280, 129.000], ["M9", 46.280, 130.000], ["M9", 46.280, 131.000], ["M9", 46.280, 132.000], ["M9", 46.280, 133.000], ["M9", 57.080, 167.000], ["M9", 57.080, 168.000], ["M9", 57.080, 169.000], ["M9", 57.080, 170.000], ["M9", 57.080, 171.000], ["M9", 57.080, 172.000], ["M9", 57.080, 173.000], ["M9", 57.080, 174.000], ["M9", 57.080, 175.000], ["M9", 57.080, 176.000], ["M9", 57.080, 177.000], ["M9", 57.080, 178.000], ["M9", 57.080, 179.000], ["M9", 57.080, 180.000], ["M9", 57.080, 181.000], ["M9", 57.080, 182.000], ["M9", 57.080, 183.000], ["M9", 46.280, 167.000], ["M9", 46.280, 168.000], ["M9", 46.280, 169.000], ["M9", 46.280, 170.000], ["M9", 46.280, 171.000], ["M9", 46.280, 172.000], ["M9", 46.280, 173.000], ["M9", 46.280, 174.000], ["M9", 46.280, 175.000], ["M9", 46.280, 176.000], ["M9", 46.280, 177.000], ["M9", 46.280, 178.000], ["M9", 46.280, 179.000], ["M9", 46.280, 180.000], ["M9", 46.280, 181.000], ["M9", 46.280, 182.000], ["M9", 46.280, 183.000], ["M9", 100.280, 17.000], ["M9", 100.280, 18.000], ["M9", 100.280, 19.000], ["M9", 100.280, 20.000], ["M9", 100.280, 21.000], ["M9", 100.280, 22.000], ["M9", 100.280, 23.000], ["M9", 100.280, 24.000], ["M9", 100.280, 25.000], ["M9", 100.280, 26.000], ["M9", 100.280, 27.000], ["M9", 100.280, 28.000], ["M9", 100.280, 29.000], ["M9", 100.280, 30.000], ["M9", 100.280, 31.000], ["M9", 100.280, 32.000], ["M9", 100.280, 33.000], ["M9", 100.280, 67.000], ["M9", 100.280, 68.000], ["M9", 100.280, 69.000], ["M9", 100.280, 70.000], ["M9", 100.280, 71.000], ["M9", 100.280, 72.000], ["M9", 100.280, 73.000], ["M9", 100.280, 74.000], ["M9", 100.280, 75.000], ["M9", 100.280, 76.000], ["M9", 100.280, 77.000], ["M9", 100.280, 78.000], ["M9", 100.280, 79.000], ["M9", 100.280, 80.000], ["M9", 100.280, 81.000], ["M9", 100.280, 82.000], ["M9", 100.280, 83.000], ["M9", 100.280, 117.000], ["M9", 100.280, 118.000], ["M9", 100.280, 119.000], ["M9", 100.280, 120.000], ["M9", 100.280, 121.000], ["M9", 100.280, 122.000], ["M9", 100.280, 123.000], ["M9", 100.280, 124.000], ["M9", 100.280, 125.000], ["M9", 100.280, 126.000], ["M9", 100.280, 127.000], ["M9", 100.280, 128.000], ["M9", 100.280, 129.000], ["M9", 100.280, 130.000], ["M9", 100.280, 131.000], ["M9", 100.280, 132.000], ["M9", 100.280, 133.000], ["M9", 100.280, 167.000], ["M9", 100.280, 168.000], ["M9", 100.280, 169.000], ["M9", 100.280, 170.000], ["M9", 100.280, 171.000], ["M9", 100.280, 172.000], ["M9", 100.280, 173.000], ["M9", 100.280, 174.000], ["M9", 100.280, 175.000], ["M9", 100.280, 176.000], ["M9", 100.280, 177.000], ["M9", 100.280, 178.000], ["M9", 100.280, 179.000], ["M9", 100.280, 180.000], ["M9", 100.280, 181.000], ["M9", 100.280, 182.000], ["M9", 100.280, 183.000], ["M9", 154.280, 17.000], ["M9", 154.280, 18.000], ["M9", 154.280, 19.000], ["M9", 154.280, 20.000], ["M9", 154.280, 21.000], ["M9", 154.280, 22.000], ["M9", 154.280, 23.000], ["M9", 154.280, 24.000], ["M9", 154.280, 25.000], ["M9", 154.280, 26.000], ["M9", 154.280, 27.000], ["M9", 154.280, 28.000], ["M9", 154.280, 29.000], ["M9", 154.280, 30.000], ["M9", 154.280, 31.000], ["M9", 154.280, 32.000], ["M9", 154.280, 33.000], ["M9", 143.480, 17.000], ["M9", 143.480, 18.000], ["M9", 143.480, 19.000], ["M9", 143.480, 20.000], ["M9", 143.480, 21.000], ["M9", 143.480, 22.000], ["M9", 143.480, 23.000], ["M9", 143.480, 24.000], ["M9", 143.480, 25.000], ["M9", 143.480, 26.000], ["M9", 143.480, 27.000], ["M9", 143.480, 28.000], ["M9", 143.480, 29.000], ["M9", 143.480, 30.000], ["M9", 143.480, 31.000], ["M9", 143.480, 32.000], ["M9", 143.480, 33.000], ["M9", 154.280, 67.000], ["M9", 154.280, 68.000], ["M9", 154.280, 69.000], ["M9", 154.280, 70.000], ["M9", 154.280, 71.000], ["M9", 154.280, 72.000], ["M9", 154.280, 73.000], ["M9", 154.280, 74.000], ["M9", 154.280, 75.000], ["M9", 154.280, 76.000], ["M9", 154.280, 77.000], ["M9", 154.280, 78.000], ["M9", 154.280, 79.000], ["M9", 154.280, 80.000], ["M9", 154.280, 81.000], ["M9", 154.280, 82.000], ["M9", 154.280, 83.000], ["M9", 143.480, 67.000], ["M9", 143.480, 68.000], ["M9", 143.480, 69.000], ["M9", 143.480, 70.000], ["M9", 143.480, 71.000], ["M9", 143.480, 72.000], ["M9", 143.480, 73.000], ["M9", 143.480, 74.000], ["M9", 143.480, 75.000], ["M9", 143.480, 76.000], ["M9", 143.480, 77.000], ["M9", 143.480, 78.000], ["M9", 143.480, 79.000], ["M9", 143.480, 80.000], ["M9", 143.480, 81.000], ["M9", 143.480, 82.000], ["M9", 143.480, 83.000], ["M9", 154.280, 117.000], ["M9", 154.280, 118.000], ["M9", 154.280, 119.000], ["M9", 154.280, 120.000], ["M9", 154.280, 121.000], ["M9", 154.280, 122.000], ["M9", 154.280, 123.000], ["M9", 154.280, 124.000], ["M9", 154.280, 125.000], ["M9", 154.280, 126.000], ["M9", 154.280, 127.000], ["M9", 154.280, 128.000], ["M9", 154.280, 129.000], ["M9", 154.280, 130.000], ["M9", 154.280, 131.000], ["M9", 154.280, 132.000], ["M9", 154.280, 133.000], ["M9", 143.480, 117.000], ["M9", 143.480, 118.000], ["M9", 143.480, 119.000], ["M9", 143.480, 120.000], ["M9", 143.480, 121.000], ["M9", 143.480, 122.000], ["M9", 143.480, 123.000], ["M9", 143.480, 124.000], ["M9", 143.480, 125.000], ["M9", 143.480, 126.000], ["M9", 143.480, 127.000], ["M9", 143.480, 128.000], ["M9", 143.480, 129.000], ["M9", 143.480, 130.000], ["M9", 143.480, 131.000], ["M9", 143.480, 132.000], ["M9", 143.480, 133.000], ["M9", 154.280, 167.000], ["M9", 154.280, 168.000], ["M9", 154.280, 169.000], ["M9", 154.280, 170.000], ["M9", 154.280, 171.000], ["M9", 154.280, 172.000], ["M9", 154.280, 173.000], ["M9", 154.280, 174.000], ["M9", 154.280, 175.000], ["M9", 154.280, 176.000], ["M9", 154.280, 177.000], ["M9", 154.280, 178.000], ["M9", 154.280, 179.000], ["M9", 154.280, 180.000], ["M9", 154.280, 181.000], ["M9", 154.280, 182.000], ["M9", 154.280, 183.000], ["M9", 143.480, 167.000], ["M9", 143.480, 168.000], ["M9", 143.480, 169.000], ["M9", 143.480, 170.000], ["M9", 143.480, 171.000], ["M9", 143.480, 172.000], ["M9", 143.480, 173.000], ["M9", 143.480, 174.000], ["M9", 143.480, 175.000], ["M9", 143.480, 176.000], ["M9", 143.480, 177.000], ["M9", 143.480, 178.000], ["M9", 143.480, 179.000], ["M9", 143.480, 180.000], ["M9", 143.480, 181.000], ["M9", 143.480, 182.000], ["M9", 143.480, 183.000], ["M9", 197.480, 17.000], ["M9", 197.480, 18.000], ["M9", 197.480, 19.000], ["M9", 197.480, 20.000], ["M9", 197.480, 21.000], ["M9", 197.480, 22.000], ["M9", 197.480, 23.000], ["M9", 197.480, 24.000], ["M9", 197.480, 25.000], ["M9", 197.480, 26.000], ["M9", 197.480, 27.000], ["M9", 197.480, 28.000], ["M9", 197.480, 29.000], ["M9", 197.480, 30.000], ["M9", 197.480, 31.000], ["M9", 197.480, 32.000], ["M9", 197.480, 33.000], ["M9", 197.480, 67.000], ["M9", 197.480, 68.000], ["M9", 197.480, 69.000], ["M9", 197.480, 70.000], ["M9", 197.480, 71.000], ["M9", 197.480, 72.000], ["M9", 197.480, 73.000], ["M9", 197.480, 74.000], ["M9", 197.480, 75.000], ["M9", 197.480, 76.000], ["M9", 197.480, 77.000], ["M9", 197.480, 78.000], ["M9", 197.480, 79.000], ["M9", 197.480, 80.000], ["M9", 197.480, 81.000], ["M9", 197.480, 82.000], ["M9", 197.480, 83.000], ["M9", 197.480, 117.000], ["M9", 197.480, 118.000], ["M9", 197.480, 119.000], ["M9", 197.480, 120.000], ["M9", 197.480, 121.000], ["M9", 197.480, 122.000], ["M9", 197.480, 123.000], ["M9", 197.480, 124.000], ["M9", 197.480, 125.000], ["M9", 197.480, 126.000], ["M9", 197.480, 127.000], ["M9", 197.480, 128.000], ["M9", 197.480, 129.000], ["M9", 197.480, 130.000], ["M9", 197.480, 131.000], ["M9", 197.480, 132.000], ["M9", 197.480, 133.000], ["M9", 197.480, 167.000], ["M9", 197.480, 168.000], ["M9", 197.480, 169.000], ["M9", 197.480, 170.000], ["M9", 197.480, 171.000], ["M9", 197.480, 172.000], ["M9", 197.480, 173.000], ["M9", 197.480, 174.000], ["M9", 197.480, 175.000], ["M9", 197.480, 176.000], ["M9", 197.480, 177.000], ["M9", 197.480, 178.000], ["M9", 197.480, 179.000], ["M9", 197.480, 180.000], ["M9", 197.480, 181.000], ["M9", 197.480, 182.000], ["M9", 197.480, 183.000], ["M9", 251.480, 17.000], ["M9", 251.480, 18.000], ["M9", 251.480, 19.000], ["M9", 251.480, 20.000], ["M9", 251.480, 21.000], ["M9", 251.480, 22.000], ["M9", 251.480, 23.000], ["M9", 251.480, 24.000], ["M9", 251.480, 25.000], ["M9", 251.480, 26.000], ["M9", 251.480, 27.000], ["M9", 251.480, 28.000], ["M9", 251.480, 29.000], ["M9", 251.480, 30.000], ["M9", 251.480, 31.000], ["M9", 251.480, 32.000], ["M9", 251.480, 33.000], ["M9", 251.480, 67.000], ["M9", 251.480, 68.000], ["M9", 251.480, 69.000], ["M9", 251.480, 70.000], ["M9", 251.480, 71.000], ["M9", 251.480, 72.000], ["M9", 251.480, 73.000], ["M9", 251.480, 74.000], ["M9", 251.480, 75.000], ["M9", 251.480, 76.000], ["M9", 251.480, 77.000], ["M9", 251.480, 78.000], ["M9", 251.480, 79.000], ["M9", 251.480, 80.000], ["M9", 251.480, 81.000], ["M9", 251.480, 82.000], ["M9", 251.480, 83.000], ["M9", 251.480, 117.000], ["M9", 251.480, 118.000], ["M9", 251.480, 119.000], ["M9", 251.480, 120.000], ["M9", 251.480, 121.000], ["M9", 251.480, 122.000], ["M9", 251.480, 123.000], ["M9", 251.480, 124.000], ["M9", 251.480, 125.000], ["M9", 251.480, 126.000], ["M9", 251.480, 127.000], ["M9", 251.480, 128.000], ["M9", 251.480, 129.000], ["M9", 251.480, 130.000], ["M9", 251.480, 131.000], ["M9", 251.480, 132.000], ["M9", 251.480, 133.000], ["M9", 251.480, 167.000], ["M9", 251.480, 168.000], ["M9", 251.480, 169.000], ["M9", 251.480, 170.000], ["M9", 251.480, 171.000], ["M9", 251.480, 172.000], ["M9", 251.480, 173.000], ["M9", 251.480, 174.000], ["M9", 251.480, 175.000], ["M9", 251.480, 176.000], ["M9", 251.480, 177.000], ["M9", 251.480, 178.000], ["M9", 251.480, 179.000], ["M9", 251.480, 180.000], ["M9", 251.480, 181.000], ["M9", 251.480, 182.000], ["M9", 251.480, 183.000], ["M9", 305.480, 17.000], ["M9", 305.480, 18.000], ["M9", 305.480, 19.000], ["M9", 305.480, 20.000], ["M9", 305.480, 21.000], ["M9", 305.480, 22.000], ["M9", 305.480, 23.000], ["M9", 305.480, 24.000], ["M9", 305.480, 25.000], ["M9", 305.480, 26.000], ["M9", 305.480, 27.000], ["M9", 305.480, 28.000], ["M9", 305.480, 29.000], ["M9", 305.480, 30.000], ["M9", 305.480, 31.000], ["M9", 305.480, 32.000], ["M9", 305.480, 33.000], ["M9", 294.680, 17.000], ["M9", 294.680, 18.000], ["M9", 294.680, 19.000], ["M9", 294.680, 20.000], ["M9", 294.680, 21.000], ["M9", 294.680, 22.000], ["M9", 294.680, 23.000], ["M9", 294.680, 24.000], ["M9", 294.680, 25.000], ["M9", 294.680, 26.000], ["M9", 294.680, 27.000], ["M9", 294.680, 28.000], ["M9", 294.680, 29.000], ["M9", 294.680, 30.000], ["M9", 294.680, 31.000], ["M9", 294.680, 32.000], ["M9", 294.680, 33.000], ["M9", 305.480, 67.000], ["M9", 305.480, 68.000], ["M9", 305.480, 69.000], ["M9", 305.480, 70.000], ["M9", 305.480, 71.000], ["M9", 305.480, 72.000], ["M9", 305.480, 73.000], ["M9", 305.480, 74.000], ["M9", 305.480, 75.000], ["M9", 305.480, 76.000], ["M9", 305.480, 77.000], ["M9", 305.480, 78.000], ["M9", 305.480, 79.000], ["M9", 305.480, 80.000], ["M9", 305.480, 81.000], ["M9", 305.480, 82.000], ["M9", 305.480, 83.000], ["M9", 294.680, 67.000], ["M9", 294.680, 68.000], ["M9", 294.680, 69.000], ["M9", 294.680, 70.000], ["M9", 294.680, 71.000], ["M9", 294.680, 72.000], ["M9", 294.680, 73.000], ["M9", 294.680, 74.000], ["M9", 294.680, 75.000], ["M9", 294.680, 76.000], ["M9", 294.680, 77.000], ["M9", 294.680, 78.000], ["M9", 294.680, 79.000], ["M9", 294.680, 80.000], ["M9", 294.680, 81.000], ["M9", 294.680, 82.000], ["M9", 294.680, 83.000], ["M9", 305.480, 117.000], ["M9", 305.480, 118.000], ["M9", 305.480, 119.000], ["M9", 305.480, 120.000], ["M9", 305.480, 121.000], ["M9", 305.480, 122.000], ["M9", 305.480, 123.000], ["M9", 305.480, 124.000], ["M9", 305.480, 125.000], ["M9", 305.480, 126.000], ["M9", 305.480, 127.000], ["M9", 305.480, 128.000], ["M9", 305.480, 129.000], ["M9", 305.480, 130.000], ["M9", 305.480, 131.000], ["M9", 305.480, 132.000], ["M9", 305.480, 133.000], ["M9", 294.680, 117.000], ["M9", 294.680, 118.000], ["M9", 294.680, 119.000], ["M9", 294.680, 120.000], ["M9", 294.680, 121.000], ["M9", 294.680, 122.000], ["M9", 294.680, 123.000], ["M9", 294.680, 124.000], ["M9", 294.680, 125.000], ["M9", 294.680, 126.000], ["M9", 294.680, 127.000], ["M9", 294.680, 128.000], ["M9", 294.680, 129.000], ["M9", 294.680, 130.000], ["M9", 294.680, 131.000], ["M9", 294.680, 132.000], ["M9", 294.680, 133.000], ["M9", 305.480, 167.000], ["M9", 305.480, 168.000], ["M9", 305.480, 169.000], ["M9", 305.480, 170.000], ["M9", 305.480, 171.000], ["M9", 305.480, 172.000], ["M9", 305.480, 173.000], ["M9", 305.480, 174.000], ["M9", 305.480, 175.000], ["M9", 305.480, 176.000], ["M9", 305.480, 177.000], ["M9", 305.480, 178.000], ["M9", 305.480, 179.000], ["M9", 305.480, 180.000], ["M9", 305.480, 181.000], ["M9", 305.480, 182.000], ["M9", 305.480, 183.000], ["M9", 294.680, 167.000], ["M9", 294.680, 168.000], ["M9", 294.680, 169.000], ["M9", 294.680, 170.000], ["M9", 294.680, 171.000], ["M9", 294.680, 172.000], ["M9", 294.680, 173.000], ["M9", 294.680, 174.000], ["M9", 294.680, 175.000], ["M9", 294.680, 176.000], ["M9", 294.680, 177.000], ["M9", 294.680, 178.000], ["M9", 294.680, 179.000], ["M9", 294.680, 180.000], ["M9", 294.680, 181.000], ["M9", 294.680, 182.000], ["M9", 294.680, 183.000], ["M9", 348.680, 17.000], ["M9", 348.680, 18.000], ["M9", 348.680, 19.000], ["M9", 348.680, 20.000], ["M9", 348.680, 21.000], ["M9", 348.680, 22.000], ["M9", 348.680, 23.000], ["M9", 348.680, 24.000], ["M9", 348.680, 25.000], ["M9", 348.680, 26.000], ["M9", 348.680, 27.000], ["M9", 348.680, 28.000], ["M9", 348.680, 29.000], ["M9", 348.680, 30.000], ["M9", 348.680, 31.000], ["M9", 348.680, 32.000], ["M9", 348.680, 33.000], ["M9", 348.680, 67.000], ["M9", 348.680, 68.000], ["M9", 348.680, 69.000], ["M9", 348.680, 70.000], ["M9", 348.680, 71.000], ["M9", 348.680, 72.000], ["M9", 348.680, 73.000], ["M9", 348.680, 74.000], ["M9", 348.680, 75.000], ["M9", 348.680, 76.000], ["M9", 348.680, 77.000], ["M9", 348.680, 78.000], ["M9", 348.680, 79.000], ["M9", 348.680, 80.000], ["M9", 348.680, 81.000], ["M9", 348.680, 82.000], ["M9", 348.680, 83.000], ["M9", 348.680, 117.000], ["M9", 348.680, 118.000], ["M9", 348.680, 119.000], ["M9", 348.680, 120.000], ["M9", 348.680, 121.000], ["M9", 348.680, 122.000], ["M9", 348.680, 123.000], ["M9", 348.680, 124.000], ["M9", 348.680, 125.000], ["M9", 348.680, 126.000], ["M9", 348.680, 127.000], ["M9", 348.680, 128.000], ["M9", 348.680, 129.000], ["M9", 348.680, 130.000], ["M9", 348.680, 131.000], ["M9", 348.680, 132.000], ["M9", 348.680, 133.000], ["M9", 348.680, 167.000], ["M9", 348.680, 168.000], ["M9", 348.680, 169.000], ["M9", 348.680, 170.000], ["M9", 348.680, 171.000], ["M9", 348.680, 172.000], ["M9", 348.680, 173.000], ["M9", 348.680, 174.000], ["M9", 348.680, 175.000], ["M9", 348.680, 176.000], ["M9", 348.680, 177.000], ["M9", 348.680, 178.000], ["M9", 348.680, 179.000], ["M9", 348.680, 180.000], ["M9", 348.680, 181.000], ["M9", 348.680, 182.000], ["M9", 348.680, 183.000]]
