# Supply feed points at the bump pads, written by flow/pecan_tlu/bumps.py from the routed top's DEF.
# Do not edit: run 'make bumps-top' after the grid changes.

[power]
sources.VDD = [["M9", 27.280, 17.000], ["M9", 27.280, 18.000], ["M9", 27.280, 19.000], ["M9", 27.280, 20.000], ["M9", 27.280, 21.000], ["M9", 27.280, 22.000], ["M9", 27.280, 23.000], ["M9", 27.280, 24.000], ["M9", 27.280, 25.000], ["M9", 27.280, 26.000], ["M9", 27.280, 27.000], ["M9", 27.280, 28.000], ["M9", 27.280, 29.000], ["M9", 27.280, 30.000], ["M9", 27.280, 31.000], ["M9", 27.280, 32.000], ["M9", 27.280, 33.000], ["M9", 27.280, 67.000], ["M9", 27.280, 68.000], ["M9", 27.280, 69.000], ["M9", 27.280, 70.000], ["M9", 27.280, 71.000], ["M9", 27.280, 72.000], ["M9", 27.280, 73.000], ["M9", 27.280, 74.000], ["M9", 27.280, 75.000], ["M9", 27.280, 76.000], ["M9", 27.280, 77.000], ["M9", 27.280, 78.000], ["M9", 27.280, 79.000], ["M9", 27.280, 80.000], ["M9", 27.280, 81.000], ["M9", 27.280, 82.000], ["M9", 27.280, 83.000], ["M9", 27.280, 117.000], ["M9", 27.280, 118.000], ["M9", 27.280, 119.000], ["M9", 27.280, 120.000], ["M9", 27.280, 121.000], ["M9", 27.280, 122.000], ["M9", 27.280, 123.000], ["M9", 27.280, 124.000], ["M9", 27.280, 125.000], ["M9", 27.280, 126.000], ["M9", 27.280, 127.000], ["M9", 27.280, 128.000], ["M9", 27.280, 129.000], ["M9", 27.280, 130.000], ["M9", 27.280, 131.000], ["M9", 27.280, 132.000], ["M9", 27.280, 133.000], ["M9", 27.280, 167.000], ["M9", 27.280, 168.000], ["M9", 27.280, 169.000], ["M9", 27.280, 170.000], ["M9", 27.280, 171.000], ["M9", 27.280, 172.000], ["M9", 27.280, 173.000], ["M9", 27.280, 174.000], ["M9", 27.280, 175.000], ["M9", 27.280, 176.000], ["M9", 27.280, 177.000], ["M9", 27.280, 178.000], ["M9", 27.280, 179.000], ["M9", 27.280, 180.000], ["M9", 27.280, 181.000], ["M9", 27.280, 182.000], ["M9", 27.280, 183.000], ["M9", 81.280, 17.000], ["M9", 81.280, 18.000], ["M9", 81.280, 19.000], ["M9", 81.280, 20.000], ["M9", 81.280, 21.000], ["M9", 81.280, 22.000], ["M9", 81.280, 23.000], ["M9", 81.280, 24.000], ["M9", 81.280, 25.000], ["M9", 81.280, 26.000], ["M9", 81.280, 27.000], ["M9", 81.280, 28.000], ["M9", 81.280, 29.000], ["M9", 81.280, 30.000], ["M9", 81.280, 31.000], ["M9", 81.280, 32.000], ["M9", 81.280, 33.000], ["M9", 70.480, 17.000], ["M9", 70.480, 18.000], ["M9", 70.480, 19.000], ["M9", 70.480, 20.000], ["M9", 70.480, 21.000], ["M9", 70.480, 22.000], ["M9", 70.480, 23.000], ["M9", 70.480, 24.000], ["M9", 70.480, 25.000], ["M9", 70.480, 26.000], ["M9", 70.480, 27.000], ["M9", 70.480, 28.000], ["M9", 70.480, 29.000], ["M9", 70.480, 30.000], ["M9", 70.480, 31.000], ["M9", 70.480, 32.000], ["M9", 70.480, 33.000], ["M9", 81.280, 67.000], ["M9", 81.280, 68.000], ["M9", 81.280, 69.000], ["M9", 81.280, 70.000], ["M9", 81.280, 71.000], ["M9", 81.280, 72.000], ["M9", 81.280, 73.000], ["M9", 81.280, 74.000], ["M9", 81.280, 75.000], ["M9", 81.280, 76.000], ["M9", 81.280, 77.000], ["M9", 81.280, 78.000], ["M9", 81.280, 79.000], ["M9", 81.280, 80.000], ["M9", 81.280, 81.000], ["M9", 81.280, 82.000], ["M9", 81.280, 83.000], ["M9", 70.480, 67.000], ["M9", 70.480, 68.000], ["M9", 70.480, 69.000], ["M9", 70.480, 70.000], ["M9", 70.480, 71.000], ["M9", 70.480, 72.000], ["M9", 70.480, 73.000], ["M9", 70.480, 74.000], ["M9", 70.480, 75.000], ["M9", 70.480, 76.000], ["M9", 70.480, 77.000], ["M9", 70.480, 78.000], ["M9", 70.480, 79.000], ["M9", 70.480, 80.000], ["M9", 70.480, 81.000], ["M9", 70.480, 82.000], ["M9", 70.480, 83.000], ["M9", 81.280, 117.000], ["M9", 81.280, 118.000], ["M9", 81.280, 119.000], ["M9", 81.280, 120.000], ["M9", 81.280, 121.000], ["M9", 81.280, 122.000], ["M9", 81.280, 123.000], ["M9", 81.280, 124.000], ["M9", 81.280, 125.000], ["M9", 81.280, 126.000], ["M9", 81.280, 127.000], ["M9", 81.280, 128.000], ["M9", 81.280, 129.000], ["M9", 81.280, 130.000], ["M9", 81.280, 131.000], ["M9", 81.280, 132.000], ["M9", 81.280, 133.000], ["M9", 70.480, 117.000], ["M9", 70.480, 118.000], ["M9", 70.480, 119.000], ["M9", 70.480, 120.000], ["M9", 70.480, 121.000], ["M9", 70.480, 122.000], ["M9", 70.480, 123.000], ["M9", 70.480, 124.000], ["M9", 70.480, 125.000], ["M9", 70.480, 126.000], ["M9", 70.480, 127.000], ["M9", 70.480, 128.000], ["M9", 70.480, 129.000], ["M9", 70.480, 130.000], ["M9", 70.480, 131.000], ["M9", 70.480, 132.000], ["M9", 70.480, 133.000], ["M9", 81.280, 167.000], ["M9", 81.280, 168.000], ["M9", 81.280, 169.000], ["M9", 81.280, 170.000], ["M9", 81.280, 171.000], ["M9", 81.280, 172.000], ["M9", 81.280, 173.000], ["M9", 81.280, 174.000], ["M9", 81.280, 175.000], ["M9", 81.280, 176.000], ["M9", 81.280, 177.000], ["M9", 81.280, 178.000], ["M9", 81.280, 179.000], ["M9", 81.280, 180.000], ["M9", 81.280, 181.000], ["M9", 81.280, 182.000], ["M9", 81.280, 183.000], ["M9", 70.480, 167.000], ["M9", 70.480, 168.000], ["M9", 70.480, 169.000], ["M9", 70.480, 170.000], ["M9", 70.480, 171.000], ["M9", 70.480, 172.000], ["M9", 70.480, 173.000], ["M9", 70.480, 174.000], ["M9", 70.480, 175.000], ["M9", 70.480, 176.000], ["M9", 70.480, 177.000], ["M9", 70.480, 178.000], ["M9", 70.480, 179.000], ["M9", 70.480, 180.000], ["M9", 70.480, 181.000], ["M9", 70.480, 182.000], ["M9", 70.480, 183.000], ["M9", 124.480, 17.000], ["M9", 124.480, 18.000], ["M9", 124.480, 19.000], ["M9", 124.480, 20.000], ["M9", 124.480, 21.000], ["M9", 124.480, 22.000], ["M9", 124.480, 23.000], ["M9", 124.480, 24.000], ["M9", 124.480, 25.000], ["M9", 124.480, 26.000], ["M9", 124.480, 27.000], ["M9", 124.480, 28.000], ["M9", 124.480, 29.000], ["M9", 124.480, 30.000], ["M9", 124.480, 31.000], ["M9", 124.480, 32.000], ["M9", 124.480, 33.000], ["M9", 124.480, 67.000], ["M9", 124.480, 68.000], ["M9", 124.480, 69.000], ["M9", 124.480, 70.000], ["M9", 124.480, 71.000], ["M9", 124.480, 72.000], ["M9", 124.480, 73.000], ["M9", 124.480, 74.000], ["M9", 124.480, 75.000], ["M9", 124.480, 76.000], ["M9", 124.480, 77.000], ["M9", 124.480, 78.000], ["M9", 124.480, 79.000], ["M9", 124.480, 80.000], ["M9", 124.480, 81.000], ["M9", 124.480, 82.000], ["M9", 124.480, 83.000], ["M9", 124.480, 117.000], ["M9", 124.480, 118.000], ["M9", 124.480, 119.000], ["M9", 124.480, 120.000], ["M9", 124.480, 121.000], ["M9", 124.480, 122.000], ["M9", 124.480, 123.000], ["M9", 124.480, 124.000], ["M9", 124.480, 125.000], ["M9", 124.480, 126.000], ["M9", 124.480, 127.000], ["M9", 124.480, 128.000], ["M9", 124.480, 129.000], ["M9", 124.480, 130.000], ["M9", 124.480, 131.000], ["M9", 124.480, 132.000], ["M9", 124.480, 133.000], ["M9", 124.480, 167.000], ["M9", 124.480, 168.000], ["M9", 124.480, 169.000], ["M9", 124.480, 170.000], ["M9", 124.480, 171.000], ["M9", 124.480, 172.000], ["M9", 124.480, 173.000], ["M9", 124.480, 174.000], ["M9", 124.480, 175.000], ["M9", 124.480, 176.000], ["M9", 124.480, 177.000], ["M9", 124.480, 178.000], ["M9", 124.480, 179.000], ["M9", 124.480, 180.000], ["M9", 124.480, 181.000], ["M9", 124.480, 182.000], ["M9", 124.480, 183.000], ["M9", 178.480, 17.000], ["M9", 178.480, 18.000], ["M9", 178.480, 19.000], ["M9", 178.480, 20.000], ["M9", 178.480, 21.000], ["M9", 178.480, 22.000], ["M9", 178.480, 23.000], ["M9", 178.480, 24.000], ["M9", 178.480, 25.000], ["M9", 178.480, 26.000], ["M9", 178.480, 27.000], ["M9", 178.480, 28.000], ["M9", 178.480, 29.000], ["M9", 178.480, 30.000], ["M9", 178.480, 31.000], ["M9", 178.480, 32.000], ["M9", 178.480, 33.000], ["M9", 167.680, 17.000], ["M9", 167.680, 18.000], ["M9", 167.680, 19.000], ["M9", 167.680, 20.000], ["M9", 167.680, 21.000], ["M9", 167.680, 22.000], ["M9", 167.680, 23.000], ["M9", 167.680, 24.000], ["M9", 167.680, 25.000], ["M9", 167.680, 26.000], ["M9", 167.680, 27.000], ["M9", 167.680, 28.000], ["M9", 167.680, 29.000], ["M9", 167.680, 30.000], ["M9", 167.680, 31.000], ["M9", 167.680, 32.000], ["M9", 167.680, 33.000], ["M9", 178.480, 67.000], ["M9", 178.480, 68.000], ["M9", 178.480, 69.000], ["M9", 178.480, 70.000], ["M9", 178.480, 71.000], ["M9", 178.480, 72.000], ["M9", 178.480, 73.000], ["M9", 178.480, 74.000], ["M9", 178.480, 75.000], ["M9", 178.480, 76.000], ["M9", 178.480, 77.000], ["M9", 178.480, 78.000], ["M9", 178.480, 79.000], ["M9", 178.480, 80.000], ["M9", 178.480, 81.000], ["M9", 178.480, 82.000], ["M9", 178.480, 83.000], ["M9", 167.680, 67.000], ["M9", 167.680, 68.000], ["M9", 167.680, 69.000], ["M9", 167.680, 70.000], ["M9", 167.680, 71.000], ["M9", 167.680, 72.000], ["M9", 167.680, 73.000], ["M9", 167.680, 74.000], ["M9", 167.680, 75.000], ["M9", 167.680, 76.000], ["M9", 167.680, 77.000], ["M9", 167.680, 78.000], ["M9", 167.680, 79.000], ["M9", 167.680, 80.000], ["M9", 167.680, 81.000], ["M9", 167.680, 82.000], ["M9", 167.680, 83.000], ["M9", 178.480, 117.000], ["M9", 178.480, 118.000], ["M9", 178.480, 119.000], ["M9", 178.480, 120.000], ["M9", 178.480, 121.000], ["M9", 178.480, 122.000], ["M9", 178.480, 123.000], ["M9", 178.480, 124.000], ["M9", 178.480, 125.000], ["M9", 178.480, 126.000], ["M9", 178.480, 127.000], ["M9", 178.480, 128.000], ["M9", 178.480, 129.000], ["M9", 178.480, 130.000], ["M9", 178.480, 131.000], ["M9", 178.480, 132.000], ["M9", 178.480, 133.000], ["M9", 167.680, 117.000], ["M9", 167.680, 118.000], ["M9", 167.680, 119.000], ["M9", 167.680, 120.000], ["M9", 167.680, 121.000], ["M9", 167.680, 122.000], ["M9", 167.680, 123.000], ["M9", 167.680, 124.000], ["M9", 167.680, 125.000], ["M9", 167.680, 126.000], ["M9", 167.680, 127.000], ["M9", 167.680, 128.000], ["M9", 167.680, 129.000], ["M9", 167.680, 130.000], ["M9", 167.680, 131.000], ["M9", 167.680, 132.000], ["M9", 167.680, 133.000], ["M9", 178.480, 167.000], ["M9", 178.480, 168.000], ["M9", 178.480, 169.000], ["M9", 178.480, 170.000], ["M9", 178.480, 171.000], ["M9", 178.480, 172.000], ["M9", 178.480, 173.000], ["M9", 178.480, 174.000], ["M9", 178.480, 175.000], ["M9", 178.480, 176.000], ["M9", 178.480, 177.000], ["M9", 178.480, 178.000], ["M9", 178.480, 179.000], ["M9", 178.480, 180.000], ["M9", 178.480, 181.000], ["M9", 178.480, 182.000], ["M9", 178.480, 183.000], ["M9", 167.680, 167.000], ["M9", 167.680, 168.000], ["M9", 167.680, 169.000], ["M9", 167.680, 170.000], ["M9", 167.680, 171.000], ["M9", 167.680, 172.000], ["M9", 167.680, 173.000], ["M9", 167.680, 174.000], ["M9", 167.680, 175.000], ["M9", 167.680, 176.000], ["M9", 167.680, 177.000], ["M9", 167.680, 178.000], ["M9", 167.680, 179.000], ["M9", 167.680, 180.000], ["M9", 167.680, 181.000], ["M9", 167.680, 182.000], ["M9", 167.680, 183.000], ["M9", 232.480, 17.000], ["M9", 232.480, 18.000], ["M9", 232.480, 19.000], ["M9", 232.480, 20.000], ["M9", 232.480, 21.000], ["M9", 232.480, 22.000], ["M9", 232.480, 23.000], ["M9", 232.480, 24.000], ["M9", 232.480, 25.000], ["M9", 232.480, 26.000], ["M9", 232.480, 27.000], ["M9", 232.480, 28.000], ["M9", 232.480, 29.000], ["M9", 232.480, 30.000], ["M9", 232.480, 31.000], ["M9", 232.480, 32.000], ["M9", 232.480, 33.000], ["M9", 221.680, 17.000], ["M9", 221.680, 18.000], ["M9", 221.680, 19.000], ["M9", 221.680, 20.000], ["M9", 221.680, 21.000], ["M9", 221.680, 22.000], ["M9", 221.680, 23.000], ["M9", 221.680, 24.000], ["M9", 221.680, 25.000], ["M9", 221.680, 26.000], ["M9", 221.680, 27.000], ["M9", 221.680, 28.000], ["M9", 221.680, 29.000], ["M9", 221.680, 30.000], ["M9", 221.680, 31.000], ["M9", 221.680, 32.000], ["M9", 221.680, 33.000], ["M9", 232.480, 67.000], ["M9", 232.480, 68.000], ["M9", 232.480, 69.000], ["M9", 232.480, 70.000], ["M9", 232.480, 71.000], ["M9", 232.480, 72.000], ["M9", 232.480, 73.000], ["M9", 232.480, 74.000], ["M9", 232.480, 75.000], ["M9", 232.480, 76.000], ["M9", 232.480, 77.000], ["M9", 232.480, 78.000], ["M9", 232.480, 79.000], ["M9", 232.480, 80.000], ["M9", 232.480, 81.000], ["M9", 232.480, 82.000], ["M9", 232.480, 83.000], ["M9", 221.680, 67.000], ["M9", 221.680, 68.000], ["M9", 221.680, 69.000], ["M9", 221.680, 70.000], ["M9", 221.680, 71.000], ["M9", 221.680, 72.000], ["M9", 221.680, 73.000], ["M9", 221.680, 74.000], ["M9", 221.680, 75.000], ["M9", 221.680, 76.000], ["M9", 221.680, 77.000], ["M9", 221.680, 78.000], ["M9", 221.680, 79.000], ["M9", 221.680, 80.000], ["M9", 221.680, 81.000], ["M9", 221.680, 82.000], ["M9", 221.680, 83.000], ["M9", 232.480, 117.000], ["M9", 232.480, 118.000], ["M9", 232.480, 119.000], ["M9", 232.480, 120.000], ["M9", 232.480, 121.000], ["M9", 232.480, 122.000], ["M9", 232.480, 123.000], ["M9", 232.480, 124.000], ["M9", 232.480, 125.000], ["M9", 232.480, 126.000], ["M9", 232.480, 127.000], ["M9", 232.480, 128.000], ["M9", 232.480, 129.000], ["M9", 232.480, 130.000], ["M9", 232.480, 131.000], ["M9", 232.480, 132.000], ["M9", 232.480, 133.000], ["M9", 221.680, 117.000], ["M9", 221.680, 118.000], ["M9", 221.680, 119.000], ["M9", 221.680, 120.000], ["M9", 221.680, 121.000], ["M9", 221.680, 122.000], ["M9", 221.680, 123.000], ["M9", 221.680, 124.000], ["M9", 221.680, 125.000], ["M9", 221.680, 126.000], ["M9", 221.680, 127.000], ["M9", 221.680, 128.000], ["M9", 221.680, 129.000], ["M9", 221.680, 130.000], ["M9", 221.680, 131.000], ["M9", 221.680, 132.000], ["M9", 221.680, 133.000], ["M9", 232.480, 167.000], ["M9", 232.480, 168.000], ["M9", 232.480, 169.000], ["M9", 232.480, 170.000], ["M9", 232.480, 171.000], ["M9", 232.480, 172.000], ["M9", 232.480, 173.000], ["M9", 232.480, 174.000], ["M9", 232.480, 175.000], ["M9", 232.480, 176.000], ["M9", 232.480, 177.000], ["M9", 232.480, 178.000], ["M9", 232.480, 179.000], ["M9", 232.480, 180.000], ["M9", 232.480, 181.000], ["M9", 232.480, 182.000], ["M9", 232.480, 183.000], ["M9", 221.680, 167.000], ["M9", 221.680, 168.000], ["M9", 221.680, 169.000], ["M9", 221.680, 170.000], ["M9", 221.680, 171.000], ["M9", 221.680, 172.000], ["M9", 221.680, 173.000], ["M9", 221.680, 174.000], ["M9", 221.680, 175.000], ["M9", 221.680, 176.000], ["M9", 221.680, 177.000], ["M9", 221.680, 178.000], ["M9", 221.680, 179.000], ["M9", 221.680, 180.000], ["M9", 221.680, 181.000], ["M9", 221.680, 182.000], ["M9", 221.680, 183.000], ["M9", 275.680, 17.000], ["M9", 275.680, 18.000], ["M9", 275.680, 19.000], ["M9", 275.680, 20.000], ["M9", 275.680, 21.000], ["M9", 275.680, 22.000], ["M9", 275.680, 23.000], ["M9", 275.680, 24.000], ["M9", 275.680, 25.000], ["M9", 275.680, 26.000], ["M9", 275.680, 27.000], ["M9", 275.680, 28.000], ["M9", 275.680, 29.000], ["M9", 275.680, 30.000], ["M9", 275.680, 31.000], ["M9", 275.680, 32.000], ["M9", 275.680, 33.000], ["M9", 275.680, 67.000], ["M9", 275.680, 68.000], ["M9", 275.680, 69.000], ["M9", 275.680, 70.000], ["M9", 275.680, 71.000], ["M9", 275.680, 72.000], ["M9", 275.680, 73.000], ["M9", 275.680, 74.000], ["M9", 275.680, 75.000], ["M9", 275.680, 76.000], ["M9", 275.680, 77.000], ["M9", 275.680, 78.000], ["M9", 275.680, 79.000], ["M9", 275.680, 80.000], ["M9", 275.680, 81.000], ["M9", 275.680, 82.000], ["M9", 275.680, 83.000], ["M9", 275.680, 117.000], ["M9", 275.680, 118.000], ["M9", 275.680, 119.000], ["M9", 275.680, 120.000], ["M9", 275.680, 121.000], ["M9", 275.680, 122.000], ["M9", 275.680, 123.000], ["M9", 275.680, 124.000], ["M9", 275.680, 125.000], ["M9", 275.680, 126.000], ["M9", 275.680, 127.000], ["M9", 275.680, 128.000], ["M9", 275.680, 129.000], ["M9", 275.680, 130.000], ["M9", 275.680, 131.000], ["M9", 275.680, 132.000], ["M9", 275.680, 133.000], ["M9", 275.680, 167.000], ["M9", 275.680, 168.000], ["M9", 275.680, 169.000], ["M9", 275.680, 170.000], ["M9", 275.680, 171.000], ["M9", 275.680, 172.000], ["M9", 275.680, 173.000], ["M9", 275.680, 174.000], ["M9", 275.680, 175.000], ["M9", 275.680, 176.000], ["M9", 275.680, 177.000], ["M9", 275.680, 178.000], ["M9", 275.680, 179.000], ["M9", 275.680, 180.000], ["M9", 275.680, 181.000], ["M9", 275.680, 182.000], ["M9", 275.680, 183.000], ["M9", 329.680, 17.000], ["M9", 329.680, 18.000], ["M9", 329.680, 19.000], ["M9", 329.680, 20.000], ["M9", 329.680, 21.000], ["M9", 329.680, 22.000], ["M9", 329.680, 23.000], ["M9", 329.680, 24.000], ["M9", 329.680, 25.000], ["M9", 329.680, 26.000], ["M9", 329.680, 27.000], ["M9", 329.680, 28.000], ["M9", 329.680, 29.000], ["M9", 329.680, 30.000], ["M9", 329.680, 31.000], ["M9", 329.680, 32.000], ["M9", 329.680, 33.000], ["M9", 318.880, 17.000], ["M9", 318.880, 18.000], ["M9", 318.880, 19.000], ["M9", 318.880, 20.000], ["M9", 318.880, 21.000], ["M9", 318.880, 22.000], ["M9", 318.880, 23.000], ["M9", 318.880, 24.000], ["M9", 318.880, 25.000], ["M9", 318.880, 26.000], ["M9", 318.880, 27.000], ["M9", 318.880, 28.000], ["M9", 318.880, 29.000], ["M9", 318.880, 30.000], ["M9", 318.880, 31.000], ["M9", 318.880, 32.000], ["M9", 318.880, 33.000], ["M9", 329.680, 67.000], ["M9", 329.680, 68.000], ["M9", 329.680, 69.000], ["M9", 329.680, 70.000], ["M9", 329.680, 71.000], ["M9", 329.680, 72.000], ["M9", 329.680, 73.000], ["M9", 329.680, 74.000], ["M9", 329.680, 75.000], ["M9", 329.680, 76.000], ["M9", 329.680, 77.000], ["M9", 329.680, 78.000], ["M9", 329.680, 79.000], ["M9", 329.680, 80.000], ["M9", 329.680, 81.000], ["M9", 329.680, 82.000], ["M9", 329.680, 83.000], ["M9", 318.880, 67.000], ["M9", 318.880, 68.000], ["M9", 318.880, 69.000], ["M9", 318.880, 70.000], ["M9", 318.880, 71.000], ["M9", 318.880, 72.000], ["M9", 318.880, 73.000], ["M9", 318.880, 74.000], ["M9", 318.880, 75.000], ["M9", 318.880, 76.000], ["M9", 318.880, 77.000], ["M9", 318.880, 78.000], ["M9", 318.880, 79.000], ["M9", 318.880, 80.000], ["M9", 318.880, 81.000], ["M9", 318.880, 82.000], ["M9", 318.880, 83.000], ["M9", 329.680, 117.000], ["M9", 329.680, 118.000], ["M9", 329.680, 119.000], ["M9", 329.680, 120.000], ["M9", 329.680, 121.000], ["M9", 329.680, 122.000], ["M9", 329.680, 123.000], ["M9", 329.680, 124.000], ["M9", 329.680, 125.000], ["M9", 329.680, 126.000], ["M9", 329.680, 127.000], ["M9", 329.680, 128.000], ["M9", 329.680, 129.000], ["M9", 329.680, 130.000], ["M9", 329.680, 131.000], ["M9", 329.680, 132.000], ["M9", 329.680, 133.000], ["M9", 318.880, 117.000], ["M9", 318.880, 118.000], ["M9", 318.880, 119.000], ["M9", 318.880, 120.000], ["M9", 318.880, 121.000], ["M9", 318.880, 122.000], ["M9", 318.880, 123.000], ["M9", 318.880, 124.000], ["M9", 318.880, 125.000], ["M9", 318.880, 126.000], ["M9", 318.880, 127.000], ["M9", 318.880, 128.000], ["M9", 318.880, 129.000], ["M9", 318.880, 130.000], ["M9", 318.880, 131.000], ["M9", 318.880, 132.000], ["M9", 318.880, 133.000], ["M9", 329.680, 167.000], ["M9", 329.680, 168.000], ["M9", 329.680, 169.000], ["M9", 329.680, 170.000], ["M9", 329.680, 171.000], ["M9", 329.680, 172.000], ["M9", 329.680, 173.000], ["M9", 329.680, 174.000], ["M9", 329.680, 175.000], ["M9", 329.680, 176.000], ["M9", 329.680, 177.000], ["M9", 329.680, 178.000], ["M9", 329.680, 179.000], ["M9", 329.680, 180.000], ["M9", 329.680, 181.000], ["M9", 329.680, 182.000], ["M9", 329.680, 183.000], ["M9", 318.880, 167.000], ["M9", 318.880, 168.000], ["M9", 318.880, 169.000], ["M9", 318.880, 170.000], ["M9", 318.880, 171.000], ["M9", 318.880, 172.000], ["M9", 318.880, 173.000], ["M9", 318.880, 174.000], ["M9", 318.880, 175.000], ["M9", 318.880, 176.000], ["M9", 318.880, 177.000], ["M9", 318.880, 178.000], ["M9", 318.880, 179.000], ["M9", 318.880, 180.000], ["M9", 318.880, 181.000], ["M9", 318.880, 182.000], ["M9", 318.880, 183.000], ["M9", 372.880, 17.000], ["M9", 372.880, 18.000], ["M9", 372.880, 19.000], ["M9", 372.880, 20.000], ["M9", 372.880, 21.000], ["M9", 372.880, 22.000], ["M9", 372.880, 23.000], ["M9", 372.880, 24.000], ["M9", 372.880, 25.000], ["M9", 372.880, 26.000], ["M9", 372.880, 27.000], ["M9", 372.880, 28.000], ["M9", 372.880, 29.000], ["M9", 372.880, 30.000], ["M9", 372.880, 31.000], ["M9", 372.880, 32.000], ["M9", 372.880, 33.000], ["M9", 372.880, 67.000], ["M9", 372.880, 68.000], ["M9", 372.880, 69.000], ["M9", 372.880, 70.000], ["M9", 372.880, 71.000], ["M9", 372.880, 72.000], ["M9", 372.880, 73.000], ["M9", 372.880, 74.000], ["M9", 372.880, 75.000], ["M9", 372.880, 76.000], ["M9", 372.880, 77.000], ["M9", 372.880, 78.000], ["M9", 372.880, 79.000], ["M9", 372.880, 80.000], ["M9", 372.880, 81.000], ["M9", 372.880, 82.000], ["M9", 372.880, 83.000], ["M9", 372.880, 117.000], ["M9", 372.880, 118.000], ["M9", 372.880, 119.000], ["M9", 372.880, 120.000], ["M9", 372.880, 121.000], ["M9", 372.880, 122.000], ["M9", 372.880, 123.000], ["M9", 372.880, 124.000], ["M9", 372.880, 125.000], ["M9", 372.880, 126.000], ["M9", 372.880, 127.000], ["M9", 372.880, 128.000], ["M9", 372.880, 129.000], ["M9", 372.880, 130.000], ["M9", 372.880, 131.000], ["M9", 372.880, 132.000], ["M9", 372.880, 133.000], ["M9", 372.880, 167.000], ["M9", 372.880, 168.000], ["M9", 372.880, 169.000], ["M9", 372.880, 170.000], ["M9", 372.880, 171.000], ["M9", 372.880, 172.000], ["M9", 372.880, 173.000], ["M9", 372.880, 174.000], ["M9", 372.880, 175.000], ["M9", 372.880, 176.000], ["M9", 372.880, 177.000], ["M9", 372.880, 178.000], ["M9", 372.880, 179.000], ["M9", 372.880, 180.000], ["M9", 372.880, 181.000], ["M9", 372.880, 182.000], ["M9", 372.880, 183.000]]
sources.VSS = [["M9", 57.080, 42.000], ["M9", 57.080, 43.000], ["M9", 57.080, 44.000], ["M9", 57.080, 45.000], ["M9", 57.080, 46.000], ["M9", 57.080, 47.000], ["M9", 57.080, 48.000], ["M9", 57.080, 49.000], ["M9", 57.080, 50.000], ["M9", 57.080, 51.000], ["M9", 57.080, 52.000], ["M9", 57.080, 53.000], ["M9", 57.080, 54.000], ["M9", 57.080, 55.000], ["M9", 57.080, 56.000], ["M9", 57.080, 57.000], ["M9", 57.080, 58.000], ["M9", 46.280, 42.000], ["M9", 46.280, 43.000], ["M9", 46.280, 44.000], ["M9", 46.280, 45.000], ["M9", 46.280, 46.000], ["M9", 46.280, 47.000], ["M9", 46.280, 48.000], ["M9", 46.280, 49.000], ["M9", 46.280, 50.000], ["M9", 46.280, 51.000], ["M9", 46.280, 52.000], ["M9", 46.280, 53.000], ["M9", 46.280, 54.000], ["M9", 46.280, 55.000], ["M9", 46.280, 56.000], ["M9", 46.280, 57.000], ["M9", 46.280, 58.000], ["M9", 57.080, 92.000], ["M9", 57.080, 93.000], ["M9", 57.080, 94.000], ["M9", 57.080, 95.000], ["M9", 57.080, 96.000], ["M9", 57.080, 97.000], ["M9", 57.080, 98.000], ["M9", 57.080, 99.000], ["M9", 57.080, 100.000], ["M9", 57.080, 101.000], ["M9", 57.080, 102.000], ["M9", 57.080, 103.000], ["M9", 57.080, 104.000], ["M9", 57.080, 105.000], ["M9", 57.080, 106.000], ["M9", 57.080, 107.000], ["M9", 57.080, 108.000], ["M9", 46.280, 92.000], ["M9", 46.280, 93.000], ["M9", 46.280, 94.000], ["M9", 46.280, 95.000], ["M9", 46.280, 96.000], ["M9", 46.280, 97.000], ["M9", 46.280, 98.000], ["M9", 46.280, 99.000], ["M9", 46.280, 100.000], ["M9", 46.280, 101.000], ["M9", 46.280, 102.000], ["M9", 46.280, 103.000], ["M9", 46.280, 104.000], ["M9", 46.280, 105.000], ["M9", 46.280, 106.000], ["M9", 46.280, 107.000], ["M9", 46.280, 108.000], ["M9", 57.080, 142.000], ["M9", 57.080, 143.000], ["M9", 57.080, 144.000], ["M9", 57.080, 145.000], ["M9", 57.080, 146.000], ["M9", 57.080, 147.000], ["M9", 57.080, 148.000], ["M9", 57.080, 149.000], ["M9", 57.080, 150.000], ["M9", 57.080, 151.000], ["M9", 57.080, 152.000], ["M9", 57.080, 153.000], ["M9", 57.080, 154.000], ["M9", 57.080, 155.000], ["M9", 57.080, 156.000], ["M9", 57.080, 157.000], ["M9", 57.080, 158.000], ["M9", 46.280, 142.000], ["M9", 46.280, 143.000], ["M9", 46.280, 144.000], ["M9", 46.280, 145.000], ["M9", 46.280, 146.000], ["M9", 46.280, 147.000], ["M9", 46.280, 148.000], ["M9", 46.280, 149.000], ["M9", 46.280, 150.000], ["M9", 46.280, 151.000], ["M9", 46.280, 152.000], ["M9", 46.280, 153.000], ["M9", 46.280, 154.000], ["M9", 46.280, 155.000], ["M9", 46.280, 156.000], ["M9", 46.280, 157.000], ["M9", 46.280, 158.000], ["M9", 100.280, 42.000], ["M9", 100.280, 43.000], ["M9", 100.280, 44.000], ["M9", 100.280, 45.000], ["M9", 100.280, 46.000], ["M9", 100.280, 47.000], ["M9", 100.280, 48.000], ["M9", 100.280, 49.000], ["M9", 100.280, 50.000], ["M9", 100.280, 51.000], ["M9", 100.280, 52.000], ["M9", 100.280, 53.000], ["M9", 100.280, 54.000], ["M9", 100.280, 55.000], ["M9", 100.280, 56.000], ["M9", 100.280, 57.000], ["M9", 100.280, 58.000], ["M9", 100.280, 92.000], ["M9", 100.280, 93.000], ["M9", 100.280, 94.000], ["M9", 100.280, 95.000], ["M9", 100.280, 96.000], ["M9", 100.280, 97.000], ["M9", 100.280, 98.000], ["M9", 100.280, 99.000], ["M9", 100.280, 100.000], ["M9", 100.280, 101.000], ["M9", 100.280, 102.000], ["M9", 100.280, 103.000], ["M9", 100.280, 104.000], ["M9", 100.280, 105.000], ["M9", 100.280, 106.000], ["M9", 100.280, 107.000], ["M9", 100.280, 108.000], ["M9", 100.280, 142.000], ["M9", 100.280, 143.000], ["M9", 100.280, 144.000], ["M9", 100.280, 145.000], ["M9", 100.280, 146.000], ["M9", 100.280, 147.000], ["M9", 100.280, 148.000], ["M9", 100.280, 149.000], ["M9", 100.280, 150.000], ["M9", 100.280, 151.000], ["M9", 100.280, 152.000], ["M9", 100.280, 153.000], ["M9", 100.280, 154.000], ["M9", 100.280, 155.000], ["M9", 100.280, 156.000], ["M9", 100.280, 157.000], ["M9", 100.280, 158.000], ["M9", 154.280, 42.000], ["M9", 154.280, 43.000], ["M9", 154.280, 44.000], ["M9", 154.280, 45.000], ["M9", 154.280, 46.000], ["M9", 154.280, 47.000], ["M9", 154.280, 48.000], ["M9", 154.280, 49.000], ["M9", 154.280, 50.000], ["M9", 154.280, 51.000], ["M9", 154.280, 52.000], ["M9", 154.280, 53.000], ["M9", 154.280, 54.000], ["M9", 154.280, 55.000], ["M9", 154.280, 56.000], ["M9", 154.280, 57.000], ["M9", 154.280, 58.000], ["M9", 143.480, 42.000], ["M9", 143.480, 43.000], ["M9", 143.480, 44.000], ["M9", 143.480, 45.000], ["M9", 143.480, 46.000], ["M9", 143.480, 47.000], ["M9", 143.480, 48.000], ["M9", 143.480, 49.000], ["M9", 143.480, 50.000], ["M9", 143.480, 51.000], ["M9", 143.480, 52.000], ["M9", 143.480, 53.000], ["M9", 143.480, 54.000], ["M9", 143.480, 55.000], ["M9", 143.480, 56.000], ["M9", 143.480, 57.000], ["M9", 143.480, 58.000], ["M9", 154.280, 92.000], ["M9", 154.280, 93.000], ["M9", 154.280, 94.000], ["M9", 154.280, 95.000], ["M9", 154.280, 96.000], ["M9", 154.280, 97.000], ["M9", 154.280, 98.000], ["M9", 154.280, 99.000], ["M9", 154.280, 100.000], ["M9", 154.280, 101.000], ["M9", 154.280, 102.000], ["M9", 154.280, 103.000], ["M9", 154.280, 104.000], ["M9", 154.280, 105.000], ["M9", 154.280, 106.000], ["M9", 154.280, 107.000], ["M9", 154.280, 108.000], ["M9", 143.480, 92.000], ["M9", 143.480, 93.000], ["M9", 143.480, 94.000], ["M9", 143.480, 95.000], ["M9", 143.480, 96.000], ["M9", 143.480, 97.000], ["M9", 143.480, 98.000], ["M9", 143.480, 99.000], ["M9", 143.480, 100.000], ["M9", 143.480, 101.000], ["M9", 143.480, 102.000], ["M9", 143.480, 103.000], ["M9", 143.480, 104.000], ["M9", 143.480, 105.000], ["M9", 143.480, 106.000], ["M9", 143.480, 107.000], ["M9", 143.480, 108.000], ["M9", 154.280, 142.000], ["M9", 154.280, 143.000], ["M9", 154.280, 144.000], ["M9", 154.280, 145.000], ["M9", 154.280, 146.000], ["M9", 154.280, 147.000], ["M9", 154.280, 148.000], ["M9", 154.280, 149.000], ["M9", 154.280, 150.000], ["M9", 154.280, 151.000], ["M9", 154.280, 152.000], ["M9", 154.280, 153.000], ["M9", 154.280, 154.000], ["M9", 154.280, 155.000], ["M9", 154.280, 156.000], ["M9", 154.280, 157.000], ["M9", 154.280, 158.000], ["M9", 143.480, 142.000], ["M9", 143.480, 143.000], ["M9", 143.480, 144.000], ["M9", 143.480, 145.000], ["M9", 143.480, 146.000], ["M9", 143.480, 147.000], ["M9", 143.480, 148.000], ["M9", 143.480, 149.000], ["M9", 143.480, 150.000], ["M9", 143.480, 151.000], ["M9", 143.480, 152.000], ["M9", 143.480, 153.000], ["M9", 143.480, 154.000], ["M9", 143.480, 155.000], ["M9", 143.480, 156.000], ["M9", 143.480, 157.000], ["M9", 143.480, 158.000], ["M9", 197.480, 42.000], ["M9", 197.480, 43.000], ["M9", 197.480, 44.000], ["M9", 197.480, 45.000], ["M9", 197.480, 46.000], ["M9", 197.480, 47.000], ["M9", 197.480, 48.000], ["M9", 197.480, 49.000], ["M9", 197.480, 50.000], ["M9", 197.480, 51.000], ["M9", 197.480, 52.000], ["M9", 197.480, 53.000], ["M9", 197.480, 54.000], ["M9", 197.480, 55.000], ["M9", 197.480, 56.000], ["M9", 197.480, 57.000], ["M9", 197.480, 58.000], ["M9", 197.480, 92.000], ["M9", 197.480, 93.000], ["M9", 197.480, 94.000], ["M9", 197.480, 95.000], ["M9", 197.480, 96.000], ["M9", 197.480, 97.000], ["M9", 197.480, 98.000], ["M9", 197.480, 99.000], ["M9", 197.480, 100.000], ["M9", 197.480, 101.000], ["M9", 197.480, 102.000], ["M9", 197.480, 103.000], ["M9", 197.480, 104.000], ["M9", 197.480, 105.000], ["M9", 197.480, 106.000], ["M9", 197.480, 107.000], ["M9", 197.480, 108.000], ["M9", 197.480, 142.000], ["M9", 197.480, 143.000], ["M9", 197.480, 144.000], ["M9", 197.480, 145.000], ["M9", 197.480, 146.000], ["M9", 197.480, 147.000], ["M9", 197.480, 148.000], ["M9", 197.480, 149.000], ["M9", 197.480, 150.000], ["M9", 197.480, 151.000], ["M9", 197.480, 152.000], ["M9", 197.480, 153.000], ["M9", 197.480, 154.000], ["M9", 197.480, 155.000], ["M9", 197.480, 156.000], ["M9", 197.480, 157.000], ["M9", 197.480, 158.000], ["M9", 251.480, 42.000], ["M9", 251.480, 43.000], ["M9", 251.480, 44.000], ["M9", 251.480, 45.000], ["M9", 251.480, 46.000], ["M9", 251.480, 47.000], ["M9", 251.480, 48.000], ["M9", 251.480, 49.000], ["M9", 251.480, 50.000], ["M9", 251.480, 51.000], ["M9", 251.480, 52.000], ["M9", 251.480, 53.000], ["M9", 251.480, 54.000], ["M9", 251.480, 55.000], ["M9", 251.480, 56.000], ["M9", 251.480, 57.000], ["M9", 251.480, 58.000], ["M9", 251.480, 92.000], ["M9", 251.480, 93.000], ["M9", 251.480, 94.000], ["M9", 251.480, 95.000], ["M9", 251.480, 96.000], ["M9", 251.480, 97.000], ["M9", 251.480, 98.000], ["M9", 251.480, 99.000], ["M9", 251.480, 100.000], ["M9", 251.480, 101.000], ["M9", 251.480, 102.000], ["M9", 251.480, 103.000], ["M9", 251.480, 104.000], ["M9", 251.480, 105.000], ["M9", 251.480, 106.000], ["M9", 251.480, 107.000], ["M9", 251.480, 108.000], ["M9", 251.480, 142.000], ["M9", 251.480, 143.000], ["M9", 251.480, 144.000], ["M9", 251.480, 145.000], ["M9", 251.480, 146.000], ["M9", 251.480, 147.000], ["M9", 251.480, 148.000], ["M9", 251.480, 149.000], ["M9", 251.480, 150.000], ["M9", 251.480, 151.000], ["M9", 251.480, 152.000], ["M9", 251.480, 153.000], ["M9", 251.480, 154.000], ["M9", 251.480, 155.000], ["M9", 251.480, 156.000], ["M9", 251.480, 157.000], ["M9", 251.480, 158.000], ["M9", 305.480, 42.000], ["M9", 305.480, 43.000], ["M9", 305.480, 44.000], ["M9", 305.480, 45.000], ["M9", 305.480, 46.000], ["M9", 305.480, 47.000], ["M9", 305.480, 48.000], ["M9", 305.480, 49.000], ["M9", 305.480, 50.000], ["M9", 305.480, 51.000], ["M9", 305.480, 52.000], ["M9", 305.480, 53.000], ["M9", 305.480, 54.000], ["M9", 305.480, 55.000], ["M9", 305.480, 56.000], ["M9", 305.480, 57.000], ["M9", 305.480, 58.000], ["M9", 294.680, 42.000], ["M9", 294.680, 43.000], ["M9", 294.680, 44.000], ["M9", 294.680, 45.000], ["M9", 294.680, 46.000], ["M9", 294.680, 47.000], ["M9", 294.680, 48.000], ["M9", 294.680, 49.000], ["M9", 294.680, 50.000], ["M9", 294.680, 51.000], ["M9", 294.680, 52.000], ["M9", 294.680, 53.000], ["M9", 294.680, 54.000], ["M9", 294.680, 55.000], ["M9", 294.680, 56.000], ["M9", 294.680, 57.000], ["M9", 294.680, 58.000], ["M9", 305.480, 92.000], ["M9", 305.480, 93.000], ["M9", 305.480, 94.000], ["M9", 305.480, 95.000], ["M9", 305.480, 96.000], ["M9", 305.480, 97.000], ["M9", 305.480, 98.000], ["M9", 305.480, 99.000], ["M9", 305.480, 100.000], ["M9", 305.480, 101.000], ["M9", 305.480, 102.000], ["M9", 305.480, 103.000], ["M9", 305.480, 104.000], ["M9", 305.480, 105.000], ["M9", 305.480, 106.000], ["M9", 305.480, 107.000], ["M9", 305.480, 108.000], ["M9", 294.680, 92.000], ["M9", 294.680, 93.000], ["M9", 294.680, 94.000], ["M9", 294.680, 95.000], ["M9", 294.680, 96.000], ["M9", 294.680, 97.000], ["M9", 294.680, 98.000], ["M9", 294.680, 99.000], ["M9", 294.680, 100.000], ["M9", 294.680, 101.000], ["M9", 294.680, 102.000], ["M9", 294.680, 103.000], ["M9", 294.680, 104.000], ["M9", 294.680, 105.000], ["M9", 294.680, 106.000], ["M9", 294.680, 107.000], ["M9", 294.680, 108.000], ["M9", 305.480, 142.000], ["M9", 305.480, 143.000], ["M9", 305.480, 144.000], ["M9", 305.480, 145.000], ["M9", 305.480, 146.000], ["M9", 305.480, 147.000], ["M9", 305.480, 148.000], ["M9", 305.480, 149.000], ["M9", 305.480, 150.000], ["M9", 305.480, 151.000], ["M9", 305.480, 152.000], ["M9", 305.480, 153.000], ["M9", 305.480, 154.000], ["M9", 305.480, 155.000], ["M9", 305.480, 156.000], ["M9", 305.480, 157.000], ["M9", 305.480, 158.000], ["M9", 294.680, 142.000], ["M9", 294.680, 143.000], ["M9", 294.680, 144.000], ["M9", 294.680, 145.000], ["M9", 294.680, 146.000], ["M9", 294.680, 147.000], ["M9", 294.680, 148.000], ["M9", 294.680, 149.000], ["M9", 294.680, 150.000], ["M9", 294.680, 151.000], ["M9", 294.680, 152.000], ["M9", 294.680, 153.000], ["M9", 294.680, 154.000], ["M9", 294.680, 155.000], ["M9", 294.680, 156.000], ["M9", 294.680, 157.000], ["M9", 294.680, 158.000], ["M9", 348.680, 42.000], ["M9", 348.680, 43.000], ["M9", 348.680, 44.000], ["M9", 348.680, 45.000], ["M9", 348.680, 46.000], ["M9", 348.680, 47.000], ["M9", 348.680, 48.000], ["M9", 348.680, 49.000], ["M9", 348.680, 50.000], ["M9", 348.680, 51.000], ["M9", 348.680, 52.000], ["M9", 348.680, 53.000], ["M9", 348.680, 54.000], ["M9", 348.680, 55.000], ["M9", 348.680, 56.000], ["M9", 348.680, 57.000], ["M9", 348.680, 58.000], ["M9", 348.680, 92.000], ["M9", 348.680, 93.000], ["M9", 348.680, 94.000], ["M9", 348.680, 95.000], ["M9", 348.680, 96.000], ["M9", 348.680, 97.000], ["M9", 348.680, 98.000], ["M9", 348.680, 99.000], ["M9", 348.680, 100.000], ["M9", 348.680, 101.000], ["M9", 348.680, 102.000], ["M9", 348.680, 103.000], ["M9", 348.680, 104.000], ["M9", 348.680, 105.000], ["M9", 348.680, 106.000], ["M9", 348.680, 107.000], ["M9", 348.680, 108.000], ["M9", 348.680, 142.000], ["M9", 348.680, 143.000], ["M9", 348.680, 144.000], ["M9", 348.680, 145.000], ["M9", 348.680, 146.000], ["M9", 348.680, 147.000], ["M9", 348.680, 148.000], ["M9", 348.680, 149.000], ["M9", 348.680, 150.000], ["M9", 348.680, 151.000], ["M9", 348.680, 152.000], ["M9", 348.680, 153.000], ["M9", 348.680, 154.000], ["M9", 348.680, 155.000], ["M9", 348.680, 156.000], ["M9", 348.680, 157.000], ["M9", 348.680, 158.000]]
