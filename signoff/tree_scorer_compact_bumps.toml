# written by make compact-bumps (flow/top/bumps.py) from the routed compact top
[power]
# pads over the score_cluster at 223.6 114.0: VDD 12, VSS 9
# pads over the score_cluster at 6.5 120.0: VDD 12, VSS 9
# pads over the score_cluster at 223.6 15.9: VDD 12, VSS 9
# pads over the score_cluster at 6.5 6.0: VDD 12, VSS 9
sources.VDD = [
  ["M9", 7.780, 4.000], ["M9", 7.780, 7.000], ["M9", 7.780, 10.000], ["M9", 7.780, 13.000], ["M9", 7.780, 16.000],
  ["M9", 13.180, 4.000], ["M9", 13.180, 7.000], ["M9", 13.180, 10.000], ["M9", 13.180, 13.000], ["M9", 13.180, 16.000],
  ["M9", 7.780, 32.800], ["M9", 7.780, 35.800], ["M9", 7.780, 38.800], ["M9", 7.780, 41.800], ["M9", 7.780, 44.800],
  ["M9", 13.180, 32.800], ["M9", 13.180, 35.800], ["M9", 13.180, 38.800], ["M9", 13.180, 41.800], ["M9", 13.180, 44.800],
  ["M9", 7.780, 61.600], ["M9", 7.780, 64.600], ["M9", 7.780, 67.600], ["M9", 7.780, 70.600], ["M9", 7.780, 73.600],
  ["M9", 13.180, 61.600], ["M9", 13.180, 64.600], ["M9", 13.180, 67.600], ["M9", 13.180, 70.600], ["M9", 13.180, 73.600],
  ["M9", 7.780, 90.400], ["M9", 7.780, 93.400], ["M9", 7.780, 96.400], ["M9", 7.780, 99.400], ["M9", 7.780, 102.400],
  ["M9", 13.180, 90.400], ["M9", 13.180, 93.400], ["M9", 13.180, 96.400], ["M9", 13.180, 99.400], ["M9", 13.180, 102.400],
  ["M9", 7.780, 119.200], ["M9", 7.780, 122.200], ["M9", 7.780, 125.200], ["M9", 7.780, 128.200], ["M9", 7.780, 131.200],
  ["M9", 13.180, 119.200], ["M9", 13.180, 122.200], ["M9", 13.180, 125.200], ["M9", 13.180, 128.200], ["M9", 13.180, 131.200],
  ["M9", 7.780, 148.000], ["M9", 7.780, 151.000], ["M9", 7.780, 154.000], ["M9", 7.780, 157.000], ["M9", 7.780, 160.000],
  ["M9", 13.180, 148.000], ["M9", 13.180, 151.000], ["M9", 13.180, 154.000], ["M9", 13.180, 157.000], ["M9", 13.180, 160.000],
  ["M9", 7.780, 176.800], ["M9", 7.780, 179.800], ["M9", 7.780, 182.800], ["M9", 7.780, 185.800], ["M9", 7.780, 188.800],
  ["M9", 13.180, 176.800], ["M9", 13.180, 179.800], ["M9", 13.180, 182.800], ["M9", 13.180, 185.800], ["M9", 13.180, 188.800],
  ["M9", 45.580, 4.000], ["M9", 45.580, 7.000], ["M9", 45.580, 10.000], ["M9", 45.580, 13.000], ["M9", 45.580, 16.000],
  ["M9", 50.980, 4.000], ["M9", 50.980, 7.000], ["M9", 50.980, 10.000], ["M9", 50.980, 13.000], ["M9", 50.980, 16.000],
  ["M9", 56.380, 4.000], ["M9", 56.380, 7.000], ["M9", 56.380, 10.000], ["M9", 56.380, 13.000], ["M9", 56.380, 16.000],
  ["M9", 45.580, 32.800], ["M9", 45.580, 35.800], ["M9", 45.580, 38.800], ["M9", 45.580, 41.800], ["M9", 45.580, 44.800],
  ["M9", 50.980, 32.800], ["M9", 50.980, 35.800], ["M9", 50.980, 38.800], ["M9", 50.980, 41.800], ["M9", 50.980, 44.800],
  ["M9", 56.380, 32.800], ["M9", 56.380, 35.800], ["M9", 56.380, 38.800], ["M9", 56.380, 41.800], ["M9", 56.380, 44.800],
  ["M9", 45.580, 61.600], ["M9", 45.580, 64.600], ["M9", 45.580, 67.600], ["M9", 45.580, 70.600], ["M9", 45.580, 73.600],
  ["M9", 50.980, 61.600], ["M9", 50.980, 64.600], ["M9", 50.980, 67.600], ["M9", 50.980, 70.600], ["M9", 50.980, 73.600],
  ["M9", 56.380, 61.600], ["M9", 56.380, 64.600], ["M9", 56.380, 67.600], ["M9", 56.380, 70.600], ["M9", 56.380, 73.600],
  ["M9", 45.580, 90.400], ["M9", 45.580, 93.400], ["M9", 45.580, 96.400], ["M9", 45.580, 99.400], ["M9", 45.580, 102.400],
  ["M9", 50.980, 90.400], ["M9", 50.980, 93.400], ["M9", 50.980, 96.400], ["M9", 50.980, 99.400], ["M9", 50.980, 102.400],
  ["M9", 56.380, 90.400], ["M9", 56.380, 93.400], ["M9", 56.380, 96.400], ["M9", 56.380, 99.400], ["M9", 56.380, 102.400],
  ["M9", 45.580, 119.200], ["M9", 45.580, 122.200], ["M9", 45.580, 125.200], ["M9", 45.580, 128.200], ["M9", 45.580, 131.200],
  ["M9", 50.980, 119.200], ["M9", 50.980, 122.200], ["M9", 50.980, 125.200], ["M9", 50.980, 128.200], ["M9", 50.980, 131.200],
  ["M9", 56.380, 119.200], ["M9", 56.380, 122.200], ["M9", 56.380, 125.200], ["M9", 56.380, 128.200], ["M9", 56.380, 131.200],
  ["M9", 45.580, 148.000], ["M9", 45.580, 151.000], ["M9", 45.580, 154.000], ["M9", 45.580, 157.000], ["M9", 45.580, 160.000],
  ["M9", 50.980, 148.000], ["M9", 50.980, 151.000], ["M9", 50.980, 154.000], ["M9", 50.980, 157.000], ["M9", 50.980, 160.000],
  ["M9", 56.380, 148.000], ["M9", 56.380, 151.000], ["M9", 56.380, 154.000], ["M9", 56.380, 157.000], ["M9", 56.380, 160.000],
  ["M9", 45.580, 176.800], ["M9", 45.580, 179.800], ["M9", 45.580, 182.800], ["M9", 45.580, 185.800], ["M9", 45.580, 188.800],
  ["M9", 50.980, 176.800], ["M9", 50.980, 179.800], ["M9", 50.980, 182.800], ["M9", 50.980, 185.800], ["M9", 50.980, 188.800],
  ["M9", 56.380, 176.800], ["M9", 56.380, 179.800], ["M9", 56.380, 182.800], ["M9", 56.380, 185.800], ["M9", 56.380, 188.800],
  ["M9", 67.180, 4.000], ["M9", 67.180, 7.000], ["M9", 67.180, 10.000], ["M9", 67.180, 13.000], ["M9", 67.180, 16.000],
  ["M9", 72.580, 4.000], ["M9", 72.580, 7.000], ["M9", 72.580, 10.000], ["M9", 72.580, 13.000], ["M9", 72.580, 16.000],
  ["M9", 67.180, 32.800], ["M9", 67.180, 35.800], ["M9", 67.180, 38.800], ["M9", 67.180, 41.800], ["M9", 67.180, 44.800],
  ["M9", 72.580, 32.800], ["M9", 72.580, 35.800], ["M9", 72.580, 38.800], ["M9", 72.580, 41.800], ["M9", 72.580, 44.800],
  ["M9", 67.180, 61.600], ["M9", 67.180, 64.600], ["M9", 67.180, 67.600], ["M9", 67.180, 70.600], ["M9", 67.180, 73.600],
  ["M9", 72.580, 61.600], ["M9", 72.580, 64.600], ["M9", 72.580, 67.600], ["M9", 72.580, 70.600], ["M9", 72.580, 73.600],
  ["M9", 67.180, 119.200], ["M9", 67.180, 122.200], ["M9", 67.180, 125.200], ["M9", 67.180, 128.200], ["M9", 67.180, 131.200],
  ["M9", 72.580, 119.200], ["M9", 72.580, 122.200], ["M9", 72.580, 125.200], ["M9", 72.580, 128.200], ["M9", 72.580, 131.200],
  ["M9", 67.180, 148.000], ["M9", 67.180, 151.000], ["M9", 67.180, 154.000], ["M9", 67.180, 157.000], ["M9", 67.180, 160.000],
  ["M9", 72.580, 148.000], ["M9", 72.580, 151.000], ["M9", 72.580, 154.000], ["M9", 72.580, 157.000], ["M9", 72.580, 160.000],
  ["M9", 67.180, 176.800], ["M9", 67.180, 179.800], ["M9", 67.180, 182.800], ["M9", 67.180, 185.800], ["M9", 67.180, 188.800],
  ["M9", 72.580, 176.800], ["M9", 72.580, 179.800], ["M9", 72.580, 182.800], ["M9", 72.580, 185.800], ["M9", 72.580, 188.800],
  ["M9", 88.780, 4.000], ["M9", 88.780, 7.000], ["M9", 88.780, 10.000], ["M9", 88.780, 13.000], ["M9", 88.780, 16.000],
  ["M9", 94.180, 4.000], ["M9", 94.180, 7.000], ["M9", 94.180, 10.000], ["M9", 94.180, 13.000], ["M9", 94.180, 16.000],
  ["M9", 99.580, 4.000], ["M9", 99.580, 7.000], ["M9", 99.580, 10.000], ["M9", 99.580, 13.000], ["M9", 99.580, 16.000],
  ["M9", 88.780, 32.800], ["M9", 88.780, 35.800], ["M9", 88.780, 38.800], ["M9", 88.780, 41.800], ["M9", 88.780, 44.800],
  ["M9", 94.180, 32.800], ["M9", 94.180, 35.800], ["M9", 94.180, 38.800], ["M9", 94.180, 41.800], ["M9", 94.180, 44.800],
  ["M9", 99.580, 32.800], ["M9", 99.580, 35.800], ["M9", 99.580, 38.800], ["M9", 99.580, 41.800], ["M9", 99.580, 44.800],
  ["M9", 88.780, 61.600], ["M9", 88.780, 64.600], ["M9", 88.780, 67.600], ["M9", 88.780, 70.600], ["M9", 88.780, 73.600],
  ["M9", 94.180, 61.600], ["M9", 94.180, 64.600], ["M9", 94.180, 67.600], ["M9", 94.180, 70.600], ["M9", 94.180, 73.600],
  ["M9", 99.580, 61.600], ["M9", 99.580, 64.600], ["M9", 99.580, 67.600], ["M9", 99.580, 70.600], ["M9", 99.580, 73.600],
  ["M9", 88.780, 90.400], ["M9", 88.780, 93.400], ["M9", 88.780, 96.400], ["M9", 88.780, 99.400], ["M9", 88.780, 102.400],
  ["M9", 94.180, 90.400], ["M9", 94.180, 93.400], ["M9", 94.180, 96.400], ["M9", 94.180, 99.400], ["M9", 94.180, 102.400],
  ["M9", 99.580, 90.400], ["M9", 99.580, 93.400], ["M9", 99.580, 96.400], ["M9", 99.580, 99.400], ["M9", 99.580, 102.400],
  ["M9", 88.780, 119.200], ["M9", 88.780, 122.200], ["M9", 88.780, 125.200], ["M9", 88.780, 128.200], ["M9", 88.780, 131.200],
  ["M9", 94.180, 119.200], ["M9", 94.180, 122.200], ["M9", 94.180, 125.200], ["M9", 94.180, 128.200], ["M9", 94.180, 131.200],
  ["M9", 99.580, 119.200], ["M9", 99.580, 122.200], ["M9", 99.580, 125.200], ["M9", 99.580, 128.200], ["M9", 99.580, 131.200],
  ["M9", 88.780, 148.000], ["M9", 88.780, 151.000], ["M9", 88.780, 154.000], ["M9", 88.780, 157.000], ["M9", 88.780, 160.000],
  ["M9", 94.180, 148.000], ["M9", 94.180, 151.000], ["M9", 94.180, 154.000], ["M9", 94.180, 157.000], ["M9", 94.180, 160.000],
  ["M9", 99.580, 148.000], ["M9", 99.580, 151.000], ["M9", 99.580, 154.000], ["M9", 99.580, 157.000], ["M9", 99.580, 160.000],
  ["M9", 88.780, 176.800], ["M9", 88.780, 179.800], ["M9", 88.780, 182.800], ["M9", 88.780, 185.800], ["M9", 88.780, 188.800],
  ["M9", 94.180, 176.800], ["M9", 94.180, 179.800], ["M9", 94.180, 182.800], ["M9", 94.180, 185.800], ["M9", 94.180, 188.800],
  ["M9", 99.580, 176.800], ["M9", 99.580, 179.800], ["M9", 99.580, 182.800], ["M9", 99.580, 185.800], ["M9", 99.580, 188.800],
  ["M9", 131.980, 4.000], ["M9", 131.980, 7.000], ["M9", 131.980, 10.000], ["M9", 131.980, 13.000], ["M9", 131.980, 16.000],
  ["M9", 137.380, 4.000], ["M9", 137.380, 7.000], ["M9", 137.380, 10.000], ["M9", 137.380, 13.000], ["M9", 137.380, 16.000],
  ["M9", 142.780, 4.000], ["M9", 142.780, 7.000], ["M9", 142.780, 10.000], ["M9", 142.780, 13.000], ["M9", 142.780, 16.000],
  ["M9", 131.980, 32.800], ["M9", 131.980, 35.800], ["M9", 131.980, 38.800], ["M9", 131.980, 41.800], ["M9", 131.980, 44.800],
  ["M9", 137.380, 32.800], ["M9", 137.380, 35.800], ["M9", 137.380, 38.800], ["M9", 137.380, 41.800], ["M9", 137.380, 44.800],
  ["M9", 142.780, 32.800], ["M9", 142.780, 35.800], ["M9", 142.780, 38.800], ["M9", 142.780, 41.800], ["M9", 142.780, 44.800],
  ["M9", 131.980, 61.600], ["M9", 131.980, 64.600], ["M9", 131.980, 67.600], ["M9", 131.980, 70.600], ["M9", 131.980, 73.600],
  ["M9", 137.380, 61.600], ["M9", 137.380, 64.600], ["M9", 137.380, 67.600], ["M9", 137.380, 70.600], ["M9", 137.380, 73.600],
  ["M9", 142.780, 61.600], ["M9", 142.780, 64.600], ["M9", 142.780, 67.600], ["M9", 142.780, 70.600], ["M9", 142.780, 73.600],
  ["M9", 131.980, 90.400], ["M9", 131.980, 93.400], ["M9", 131.980, 96.400], ["M9", 131.980, 99.400], ["M9", 131.980, 102.400],
  ["M9", 137.380, 90.400], ["M9", 137.380, 93.400], ["M9", 137.380, 96.400], ["M9", 137.380, 99.400], ["M9", 137.380, 102.400],
  ["M9", 142.780, 90.400], ["M9", 142.780, 93.400], ["M9", 142.780, 96.400], ["M9", 142.780, 99.400], ["M9", 142.780, 102.400],
  ["M9", 131.980, 119.200], ["M9", 131.980, 122.200], ["M9", 131.980, 125.200], ["M9", 131.980, 128.200], ["M9", 131.980, 131.200],
  ["M9", 137.380, 119.200], ["M9", 137.380, 122.200], ["M9", 137.380, 125.200], ["M9", 137.380, 128.200], ["M9", 137.380, 131.200],
  ["M9", 142.780, 119.200], ["M9", 142.780, 122.200], ["M9", 142.780, 125.200], ["M9", 142.780, 128.200], ["M9", 142.780, 131.200],
  ["M9", 131.980, 148.000], ["M9", 131.980, 151.000], ["M9", 131.980, 154.000], ["M9", 131.980, 157.000], ["M9", 131.980, 160.000],
  ["M9", 137.380, 148.000], ["M9", 137.380, 151.000], ["M9", 137.380, 154.000], ["M9", 137.380, 157.000], ["M9", 137.380, 160.000],
  ["M9", 142.780, 148.000], ["M9", 142.780, 151.000], ["M9", 142.780, 154.000], ["M9", 142.780, 157.000], ["M9", 142.780, 160.000],
  ["M9", 131.980, 176.800], ["M9", 131.980, 179.800], ["M9", 131.980, 182.800], ["M9", 131.980, 185.800], ["M9", 131.980, 188.800],
  ["M9", 137.380, 176.800], ["M9", 137.380, 179.800], ["M9", 137.380, 182.800], ["M9", 137.380, 185.800], ["M9", 137.380, 188.800],
  ["M9", 142.780, 176.800], ["M9", 142.780, 179.800], ["M9", 142.780, 182.800], ["M9", 142.780, 185.800], ["M9", 142.780, 188.800],
  ["M9", 175.180, 4.000], ["M9", 175.180, 7.000], ["M9", 175.180, 10.000], ["M9", 175.180, 13.000], ["M9", 175.180, 16.000],
  ["M9", 180.580, 4.000], ["M9", 180.580, 7.000], ["M9", 180.580, 10.000], ["M9", 180.580, 13.000], ["M9", 180.580, 16.000],
  ["M9", 185.980, 4.000], ["M9", 185.980, 7.000], ["M9", 185.980, 10.000], ["M9", 185.980, 13.000], ["M9", 185.980, 16.000],
  ["M9", 175.180, 32.800], ["M9", 175.180, 35.800], ["M9", 175.180, 38.800], ["M9", 175.180, 41.800], ["M9", 175.180, 44.800],
  ["M9", 180.580, 32.800], ["M9", 180.580, 35.800], ["M9", 180.580, 38.800], ["M9", 180.580, 41.800], ["M9", 180.580, 44.800],
  ["M9", 185.980, 32.800], ["M9", 185.980, 35.800], ["M9", 185.980, 38.800], ["M9", 185.980, 41.800], ["M9", 185.980, 44.800],
  ["M9", 175.180, 61.600], ["M9", 175.180, 64.600], ["M9", 175.180, 67.600], ["M9", 175.180, 70.600], ["M9", 175.180, 73.600],
  ["M9", 180.580, 61.600], ["M9", 180.580, 64.600], ["M9", 180.580, 67.600], ["M9", 180.580, 70.600], ["M9", 180.580, 73.600],
  ["M9", 185.980, 61.600], ["M9", 185.980, 64.600], ["M9", 185.980, 67.600], ["M9", 185.980, 70.600], ["M9", 185.980, 73.600],
  ["M9", 175.180, 90.400], ["M9", 175.180, 93.400], ["M9", 175.180, 96.400], ["M9", 175.180, 99.400], ["M9", 175.180, 102.400],
  ["M9", 180.580, 90.400], ["M9", 180.580, 93.400], ["M9", 180.580, 96.400], ["M9", 180.580, 99.400], ["M9", 180.580, 102.400],
  ["M9", 185.980, 90.400], ["M9", 185.980, 93.400], ["M9", 185.980, 96.400], ["M9", 185.980, 99.400], ["M9", 185.980, 102.400],
  ["M9", 175.180, 119.200], ["M9", 175.180, 122.200], ["M9", 175.180, 125.200], ["M9", 175.180, 128.200], ["M9", 175.180, 131.200],
  ["M9", 180.580, 119.200], ["M9", 180.580, 122.200], ["M9", 180.580, 125.200], ["M9", 180.580, 128.200], ["M9", 180.580, 131.200],
  ["M9", 185.980, 119.200], ["M9", 185.980, 122.200], ["M9", 185.980, 125.200], ["M9", 185.980, 128.200], ["M9", 185.980, 131.200],
  ["M9", 175.180, 148.000], ["M9", 175.180, 151.000], ["M9", 175.180, 154.000], ["M9", 175.180, 157.000], ["M9", 175.180, 160.000],
  ["M9", 180.580, 148.000], ["M9", 180.580, 151.000], ["M9", 180.580, 154.000], ["M9", 180.580, 157.000], ["M9", 180.580, 160.000],
  ["M9", 185.980, 148.000], ["M9", 185.980, 151.000], ["M9", 185.980, 154.000], ["M9", 185.980, 157.000], ["M9", 185.980, 160.000],
  ["M9", 175.180, 176.800], ["M9", 175.180, 179.800], ["M9", 175.180, 182.800], ["M9", 175.180, 185.800], ["M9", 175.180, 188.800],
  ["M9", 180.580, 176.800], ["M9", 180.580, 179.800], ["M9", 180.580, 182.800], ["M9", 180.580, 185.800], ["M9", 180.580, 188.800],
  ["M9", 185.980, 176.800], ["M9", 185.980, 179.800], ["M9", 185.980, 182.800], ["M9", 185.980, 185.800], ["M9", 185.980, 188.800],
  ["M9", 218.380, 4.000], ["M9", 218.380, 7.000], ["M9", 218.380, 10.000], ["M9", 218.380, 13.000], ["M9", 218.380, 16.000],
  ["M9", 223.780, 4.000], ["M9", 223.780, 7.000], ["M9", 223.780, 10.000], ["M9", 223.780, 13.000], ["M9", 223.780, 16.000],
  ["M9", 229.180, 4.000], ["M9", 229.180, 7.000], ["M9", 229.180, 10.000], ["M9", 229.180, 13.000], ["M9", 229.180, 16.000],
  ["M9", 218.380, 32.800], ["M9", 218.380, 35.800], ["M9", 218.380, 38.800], ["M9", 218.380, 41.800], ["M9", 218.380, 44.800],
  ["M9", 223.780, 32.800], ["M9", 223.780, 35.800], ["M9", 223.780, 38.800], ["M9", 223.780, 41.800], ["M9", 223.780, 44.800],
  ["M9", 229.180, 32.800], ["M9", 229.180, 35.800], ["M9", 229.180, 38.800], ["M9", 229.180, 41.800], ["M9", 229.180, 44.800],
  ["M9", 218.380, 61.600], ["M9", 218.380, 64.600], ["M9", 218.380, 67.600], ["M9", 218.380, 70.600], ["M9", 218.380, 73.600],
  ["M9", 223.780, 61.600], ["M9", 223.780, 64.600], ["M9", 223.780, 67.600], ["M9", 223.780, 70.600], ["M9", 223.780, 73.600],
  ["M9", 229.180, 61.600], ["M9", 229.180, 64.600], ["M9", 229.180, 67.600], ["M9", 229.180, 70.600], ["M9", 229.180, 73.600],
  ["M9", 218.380, 90.400], ["M9", 218.380, 93.400], ["M9", 218.380, 96.400], ["M9", 218.380, 99.400], ["M9", 218.380, 102.400],
  ["M9", 223.780, 90.400], ["M9", 223.780, 93.400], ["M9", 223.780, 96.400], ["M9", 223.780, 99.400], ["M9", 223.780, 102.400],
  ["M9", 229.180, 90.400], ["M9", 229.180, 93.400], ["M9", 229.180, 96.400], ["M9", 229.180, 99.400], ["M9", 229.180, 102.400],
  ["M9", 218.380, 119.200], ["M9", 218.380, 122.200], ["M9", 218.380, 125.200], ["M9", 218.380, 128.200], ["M9", 218.380, 131.200],
  ["M9", 223.780, 119.200], ["M9", 223.780, 122.200], ["M9", 223.780, 125.200], ["M9", 223.780, 128.200], ["M9", 223.780, 131.200],
  ["M9", 229.180, 119.200], ["M9", 229.180, 122.200], ["M9", 229.180, 125.200], ["M9", 229.180, 128.200], ["M9", 229.180, 131.200],
  ["M9", 218.380, 148.000], ["M9", 218.380, 151.000], ["M9", 218.380, 154.000], ["M9", 218.380, 157.000], ["M9", 218.380, 160.000],
  ["M9", 223.780, 148.000], ["M9", 223.780, 151.000], ["M9", 223.780, 154.000], ["M9", 223.780, 157.000], ["M9", 223.780, 160.000],
  ["M9", 229.180, 148.000], ["M9", 229.180, 151.000], ["M9", 229.180, 154.000], ["M9", 229.180, 157.000], ["M9", 229.180, 160.000],
  ["M9", 218.380, 176.800], ["M9", 218.380, 179.800], ["M9", 218.380, 182.800], ["M9", 218.380, 185.800], ["M9", 218.380, 188.800],
  ["M9", 223.780, 176.800], ["M9", 223.780, 179.800], ["M9", 223.780, 182.800], ["M9", 223.780, 185.800], ["M9", 223.780, 188.800],
  ["M9", 229.180, 176.800], ["M9", 229.180, 179.800], ["M9", 229.180, 182.800], ["M9", 229.180, 185.800], ["M9", 229.180, 188.800],
  ["M9", 261.580, 4.000], ["M9", 261.580, 7.000], ["M9", 261.580, 10.000], ["M9", 261.580, 13.000], ["M9", 261.580, 16.000],
  ["M9", 266.980, 4.000], ["M9", 266.980, 7.000], ["M9", 266.980, 10.000], ["M9", 266.980, 13.000], ["M9", 266.980, 16.000],
  ["M9", 272.380, 4.000], ["M9", 272.380, 7.000], ["M9", 272.380, 10.000], ["M9", 272.380, 13.000], ["M9", 272.380, 16.000],
  ["M9", 261.580, 32.800], ["M9", 261.580, 35.800], ["M9", 261.580, 38.800], ["M9", 261.580, 41.800], ["M9", 261.580, 44.800],
  ["M9", 266.980, 32.800], ["M9", 266.980, 35.800], ["M9", 266.980, 38.800], ["M9", 266.980, 41.800], ["M9", 266.980, 44.800],
  ["M9", 272.380, 32.800], ["M9", 272.380, 35.800], ["M9", 272.380, 38.800], ["M9", 272.380, 41.800], ["M9", 272.380, 44.800],
  ["M9", 261.580, 61.600], ["M9", 261.580, 64.600], ["M9", 261.580, 67.600], ["M9", 261.580, 70.600], ["M9", 261.580, 73.600],
  ["M9", 266.980, 61.600], ["M9", 266.980, 64.600], ["M9", 266.980, 67.600], ["M9", 266.980, 70.600], ["M9", 266.980, 73.600],
  ["M9", 272.380, 61.600], ["M9", 272.380, 64.600], ["M9", 272.380, 67.600], ["M9", 272.380, 70.600], ["M9", 272.380, 73.600],
  ["M9", 261.580, 90.400], ["M9", 261.580, 93.400], ["M9", 261.580, 96.400], ["M9", 261.580, 99.400], ["M9", 261.580, 102.400],
  ["M9", 266.980, 90.400], ["M9", 266.980, 93.400], ["M9", 266.980, 96.400], ["M9", 266.980, 99.400], ["M9", 266.980, 102.400],
  ["M9", 272.380, 90.400], ["M9", 272.380, 93.400], ["M9", 272.380, 96.400], ["M9", 272.380, 99.400], ["M9", 272.380, 102.400],
  ["M9", 261.580, 119.200], ["M9", 261.580, 122.200], ["M9", 261.580, 125.200], ["M9", 261.580, 128.200], ["M9", 261.580, 131.200],
  ["M9", 266.980, 119.200], ["M9", 266.980, 122.200], ["M9", 266.980, 125.200], ["M9", 266.980, 128.200], ["M9", 266.980, 131.200],
  ["M9", 272.380, 119.200], ["M9", 272.380, 122.200], ["M9", 272.380, 125.200], ["M9", 272.380, 128.200], ["M9", 272.380, 131.200],
  ["M9", 261.580, 148.000], ["M9", 261.580, 151.000], ["M9", 261.580, 154.000], ["M9", 261.580, 157.000], ["M9", 261.580, 160.000],
  ["M9", 266.980, 148.000], ["M9", 266.980, 151.000], ["M9", 266.980, 154.000], ["M9", 266.980, 157.000], ["M9", 266.980, 160.000],
  ["M9", 272.380, 148.000], ["M9", 272.380, 151.000], ["M9", 272.380, 154.000], ["M9", 272.380, 157.000], ["M9", 272.380, 160.000],
  ["M9", 261.580, 176.800], ["M9", 261.580, 179.800], ["M9", 261.580, 182.800], ["M9", 261.580, 185.800], ["M9", 261.580, 188.800],
  ["M9", 266.980, 176.800], ["M9", 266.980, 179.800], ["M9", 266.980, 182.800], ["M9", 266.980, 185.800], ["M9", 266.980, 188.800],
  ["M9", 272.380, 176.800], ["M9", 272.380, 179.800], ["M9", 272.380, 182.800], ["M9", 272.380, 185.800], ["M9", 272.380, 188.800],
  ["M9", 283.180, 32.800], ["M9", 283.180, 35.800], ["M9", 283.180, 38.800], ["M9", 283.180, 41.800], ["M9", 283.180, 44.800],
  ["M9", 288.580, 32.800], ["M9", 288.580, 35.800], ["M9", 288.580, 38.800], ["M9", 288.580, 41.800], ["M9", 288.580, 44.800],
  ["M9", 283.180, 61.600], ["M9", 283.180, 64.600], ["M9", 283.180, 67.600], ["M9", 283.180, 70.600], ["M9", 283.180, 73.600],
  ["M9", 288.580, 61.600], ["M9", 288.580, 64.600], ["M9", 288.580, 67.600], ["M9", 288.580, 70.600], ["M9", 288.580, 73.600],
  ["M9", 283.180, 90.400], ["M9", 283.180, 93.400], ["M9", 283.180, 96.400], ["M9", 283.180, 99.400], ["M9", 283.180, 102.400],
  ["M9", 288.580, 90.400], ["M9", 288.580, 93.400], ["M9", 288.580, 96.400], ["M9", 288.580, 99.400], ["M9", 288.580, 102.400],
  ["M9", 283.180, 119.200], ["M9", 283.180, 122.200], ["M9", 283.180, 125.200], ["M9", 283.180, 128.200], ["M9", 283.180, 131.200],
  ["M9", 288.580, 119.200], ["M9", 288.580, 122.200], ["M9", 288.580, 125.200], ["M9", 288.580, 128.200], ["M9", 288.580, 131.200],
  ["M9", 283.180, 148.000], ["M9", 283.180, 151.000], ["M9", 283.180, 154.000], ["M9", 283.180, 157.000], ["M9", 283.180, 160.000],
  ["M9", 288.580, 148.000], ["M9", 288.580, 151.000], ["M9", 288.580, 154.000], ["M9", 288.580, 157.000], ["M9", 288.580, 160.000],
  ["M9", 283.180, 176.800], ["M9", 283.180, 179.800], ["M9", 283.180, 182.800], ["M9", 283.180, 185.800], ["M9", 283.180, 188.800],
  ["M9", 288.580, 176.800], ["M9", 288.580, 179.800], ["M9", 288.580, 182.800], ["M9", 288.580, 185.800], ["M9", 288.580, 188.800],
  ["M9", 304.780, 4.000], ["M9", 304.780, 7.000], ["M9", 304.780, 10.000], ["M9", 304.780, 13.000], ["M9", 304.780, 16.000],
  ["M9", 310.180, 4.000], ["M9", 310.180, 7.000], ["M9", 310.180, 10.000], ["M9", 310.180, 13.000], ["M9", 310.180, 16.000],
  ["M9", 315.580, 4.000], ["M9", 315.580, 7.000], ["M9", 315.580, 10.000], ["M9", 315.580, 13.000], ["M9", 315.580, 16.000],
  ["M9", 304.780, 32.800], ["M9", 304.780, 35.800], ["M9", 304.780, 38.800], ["M9", 304.780, 41.800], ["M9", 304.780, 44.800],
  ["M9", 310.180, 32.800], ["M9", 310.180, 35.800], ["M9", 310.180, 38.800], ["M9", 310.180, 41.800], ["M9", 310.180, 44.800],
  ["M9", 315.580, 32.800], ["M9", 315.580, 35.800], ["M9", 315.580, 38.800], ["M9", 315.580, 41.800], ["M9", 315.580, 44.800],
  ["M9", 304.780, 61.600], ["M9", 304.780, 64.600], ["M9", 304.780, 67.600], ["M9", 304.780, 70.600], ["M9", 304.780, 73.600],
  ["M9", 310.180, 61.600], ["M9", 310.180, 64.600], ["M9", 310.180, 67.600], ["M9", 310.180, 70.600], ["M9", 310.180, 73.600],
  ["M9", 315.580, 61.600], ["M9", 315.580, 64.600], ["M9", 315.580, 67.600], ["M9", 315.580, 70.600], ["M9", 315.580, 73.600],
  ["M9", 304.780, 90.400], ["M9", 304.780, 93.400], ["M9", 304.780, 96.400], ["M9", 304.780, 99.400], ["M9", 304.780, 102.400],
  ["M9", 310.180, 90.400], ["M9", 310.180, 93.400], ["M9", 310.180, 96.400], ["M9", 310.180, 99.400], ["M9", 310.180, 102.400],
  ["M9", 315.580, 90.400], ["M9", 315.580, 93.400], ["M9", 315.580, 96.400], ["M9", 315.580, 99.400], ["M9", 315.580, 102.400],
  ["M9", 304.780, 119.200], ["M9", 304.780, 122.200], ["M9", 304.780, 125.200], ["M9", 304.780, 128.200], ["M9", 304.780, 131.200],
  ["M9", 310.180, 119.200], ["M9", 310.180, 122.200], ["M9", 310.180, 125.200], ["M9", 310.180, 128.200], ["M9", 310.180, 131.200],
  ["M9", 315.580, 119.200], ["M9", 315.580, 122.200], ["M9", 315.580, 125.200], ["M9", 315.580, 128.200], ["M9", 315.580, 131.200],
  ["M9", 304.780, 148.000], ["M9", 304.780, 151.000], ["M9", 304.780, 154.000], ["M9", 304.780, 157.000], ["M9", 304.780, 160.000],
  ["M9", 310.180, 148.000], ["M9", 310.180, 151.000], ["M9", 310.180, 154.000], ["M9", 310.180, 157.000], ["M9", 310.180, 160.000],
  ["M9", 315.580, 148.000], ["M9", 315.580, 151.000], ["M9", 315.580, 154.000], ["M9", 315.580, 157.000], ["M9", 315.580, 160.000],
  ["M9", 304.780, 176.800], ["M9", 304.780, 179.800], ["M9", 304.780, 182.800], ["M9", 304.780, 185.800], ["M9", 304.780, 188.800],
  ["M9", 310.180, 176.800], ["M9", 310.180, 179.800], ["M9", 310.180, 182.800], ["M9", 310.180, 185.800], ["M9", 310.180, 188.800],
  ["M9", 315.580, 176.800], ["M9", 315.580, 179.800], ["M9", 315.580, 182.800], ["M9", 315.580, 185.800], ["M9", 315.580, 188.800],
]
sources.VSS = [
  ["M9", 21.280, 18.400], ["M9", 21.280, 21.400], ["M9", 21.280, 24.400], ["M9", 21.280, 27.400], ["M9", 21.280, 30.400],
  ["M9", 26.680, 18.400], ["M9", 26.680, 21.400], ["M9", 26.680, 24.400], ["M9", 26.680, 27.400], ["M9", 26.680, 30.400],
  ["M9", 32.080, 18.400], ["M9", 32.080, 21.400], ["M9", 32.080, 24.400], ["M9", 32.080, 27.400], ["M9", 32.080, 30.400],
  ["M9", 21.280, 47.200], ["M9", 21.280, 50.200], ["M9", 21.280, 53.200], ["M9", 21.280, 56.200], ["M9", 21.280, 59.200],
  ["M9", 26.680, 47.200], ["M9", 26.680, 50.200], ["M9", 26.680, 53.200], ["M9", 26.680, 56.200], ["M9", 26.680, 59.200],
  ["M9", 32.080, 47.200], ["M9", 32.080, 50.200], ["M9", 32.080, 53.200], ["M9", 32.080, 56.200], ["M9", 32.080, 59.200],
  ["M9", 21.280, 76.000], ["M9", 21.280, 79.000], ["M9", 21.280, 82.000], ["M9", 21.280, 85.000], ["M9", 21.280, 88.000],
  ["M9", 26.680, 76.000], ["M9", 26.680, 79.000], ["M9", 26.680, 82.000], ["M9", 26.680, 85.000], ["M9", 26.680, 88.000],
  ["M9", 32.080, 76.000], ["M9", 32.080, 79.000], ["M9", 32.080, 82.000], ["M9", 32.080, 85.000], ["M9", 32.080, 88.000],
  ["M9", 21.280, 104.800], ["M9", 21.280, 107.800], ["M9", 21.280, 110.800], ["M9", 21.280, 113.800], ["M9", 21.280, 116.800],
  ["M9", 26.680, 104.800], ["M9", 26.680, 107.800], ["M9", 26.680, 110.800], ["M9", 26.680, 113.800], ["M9", 26.680, 116.800],
  ["M9", 32.080, 104.800], ["M9", 32.080, 107.800], ["M9", 32.080, 110.800], ["M9", 32.080, 113.800], ["M9", 32.080, 116.800],
  ["M9", 21.280, 133.600], ["M9", 21.280, 136.600], ["M9", 21.280, 139.600], ["M9", 21.280, 142.600], ["M9", 21.280, 145.600],
  ["M9", 26.680, 133.600], ["M9", 26.680, 136.600], ["M9", 26.680, 139.600], ["M9", 26.680, 142.600], ["M9", 26.680, 145.600],
  ["M9", 32.080, 133.600], ["M9", 32.080, 136.600], ["M9", 32.080, 139.600], ["M9", 32.080, 142.600], ["M9", 32.080, 145.600],
  ["M9", 21.280, 162.400], ["M9", 21.280, 165.400], ["M9", 21.280, 168.400], ["M9", 21.280, 171.400], ["M9", 21.280, 174.400],
  ["M9", 26.680, 162.400], ["M9", 26.680, 165.400], ["M9", 26.680, 168.400], ["M9", 26.680, 171.400], ["M9", 26.680, 174.400],
  ["M9", 32.080, 162.400], ["M9", 32.080, 165.400], ["M9", 32.080, 168.400], ["M9", 32.080, 171.400], ["M9", 32.080, 174.400],
  ["M9", 21.280, 191.200], ["M9", 21.280, 194.200], ["M9", 21.280, 197.200], ["M9", 21.280, 200.200], ["M9", 21.280, 203.200],
  ["M9", 26.680, 191.200], ["M9", 26.680, 194.200], ["M9", 26.680, 197.200], ["M9", 26.680, 200.200], ["M9", 26.680, 203.200],
  ["M9", 32.080, 191.200], ["M9", 32.080, 194.200], ["M9", 32.080, 197.200], ["M9", 32.080, 200.200], ["M9", 32.080, 203.200],
  ["M9", 48.280, 18.400], ["M9", 48.280, 21.400], ["M9", 48.280, 24.400], ["M9", 48.280, 27.400], ["M9", 48.280, 30.400],
  ["M9", 53.680, 18.400], ["M9", 53.680, 21.400], ["M9", 53.680, 24.400], ["M9", 53.680, 27.400], ["M9", 53.680, 30.400],
  ["M9", 48.280, 47.200], ["M9", 48.280, 50.200], ["M9", 48.280, 53.200], ["M9", 48.280, 56.200], ["M9", 48.280, 59.200],
  ["M9", 53.680, 47.200], ["M9", 53.680, 50.200], ["M9", 53.680, 53.200], ["M9", 53.680, 56.200], ["M9", 53.680, 59.200],
  ["M9", 48.280, 76.000], ["M9", 48.280, 79.000], ["M9", 48.280, 82.000], ["M9", 48.280, 85.000], ["M9", 48.280, 88.000],
  ["M9", 53.680, 76.000], ["M9", 53.680, 79.000], ["M9", 53.680, 82.000], ["M9", 53.680, 85.000], ["M9", 53.680, 88.000],
  ["M9", 48.280, 133.600], ["M9", 48.280, 136.600], ["M9", 48.280, 139.600], ["M9", 48.280, 142.600], ["M9", 48.280, 145.600],
  ["M9", 53.680, 133.600], ["M9", 53.680, 136.600], ["M9", 53.680, 139.600], ["M9", 53.680, 142.600], ["M9", 53.680, 145.600],
  ["M9", 48.280, 162.400], ["M9", 48.280, 165.400], ["M9", 48.280, 168.400], ["M9", 48.280, 171.400], ["M9", 48.280, 174.400],
  ["M9", 53.680, 162.400], ["M9", 53.680, 165.400], ["M9", 53.680, 168.400], ["M9", 53.680, 171.400], ["M9", 53.680, 174.400],
  ["M9", 48.280, 191.200], ["M9", 48.280, 194.200], ["M9", 48.280, 197.200], ["M9", 48.280, 200.200], ["M9", 48.280, 203.200],
  ["M9", 53.680, 191.200], ["M9", 53.680, 194.200], ["M9", 53.680, 197.200], ["M9", 53.680, 200.200], ["M9", 53.680, 203.200],
  ["M9", 64.480, 18.400], ["M9", 64.480, 21.400], ["M9", 64.480, 24.400], ["M9", 64.480, 27.400], ["M9", 64.480, 30.400],
  ["M9", 69.880, 18.400], ["M9", 69.880, 21.400], ["M9", 69.880, 24.400], ["M9", 69.880, 27.400], ["M9", 69.880, 30.400],
  ["M9", 75.280, 18.400], ["M9", 75.280, 21.400], ["M9", 75.280, 24.400], ["M9", 75.280, 27.400], ["M9", 75.280, 30.400],
  ["M9", 64.480, 47.200], ["M9", 64.480, 50.200], ["M9", 64.480, 53.200], ["M9", 64.480, 56.200], ["M9", 64.480, 59.200],
  ["M9", 69.880, 47.200], ["M9", 69.880, 50.200], ["M9", 69.880, 53.200], ["M9", 69.880, 56.200], ["M9", 69.880, 59.200],
  ["M9", 75.280, 47.200], ["M9", 75.280, 50.200], ["M9", 75.280, 53.200], ["M9", 75.280, 56.200], ["M9", 75.280, 59.200],
  ["M9", 64.480, 76.000], ["M9", 64.480, 79.000], ["M9", 64.480, 82.000], ["M9", 64.480, 85.000], ["M9", 64.480, 88.000],
  ["M9", 69.880, 76.000], ["M9", 69.880, 79.000], ["M9", 69.880, 82.000], ["M9", 69.880, 85.000], ["M9", 69.880, 88.000],
  ["M9", 75.280, 76.000], ["M9", 75.280, 79.000], ["M9", 75.280, 82.000], ["M9", 75.280, 85.000], ["M9", 75.280, 88.000],
  ["M9", 64.480, 104.800], ["M9", 64.480, 107.800], ["M9", 64.480, 110.800], ["M9", 64.480, 113.800], ["M9", 64.480, 116.800],
  ["M9", 69.880, 104.800], ["M9", 69.880, 107.800], ["M9", 69.880, 110.800], ["M9", 69.880, 113.800], ["M9", 69.880, 116.800],
  ["M9", 75.280, 104.800], ["M9", 75.280, 107.800], ["M9", 75.280, 110.800], ["M9", 75.280, 113.800], ["M9", 75.280, 116.800],
  ["M9", 64.480, 133.600], ["M9", 64.480, 136.600], ["M9", 64.480, 139.600], ["M9", 64.480, 142.600], ["M9", 64.480, 145.600],
  ["M9", 69.880, 133.600], ["M9", 69.880, 136.600], ["M9", 69.880, 139.600], ["M9", 69.880, 142.600], ["M9", 69.880, 145.600],
  ["M9", 75.280, 133.600], ["M9", 75.280, 136.600], ["M9", 75.280, 139.600], ["M9", 75.280, 142.600], ["M9", 75.280, 145.600],
  ["M9", 64.480, 162.400], ["M9", 64.480, 165.400], ["M9", 64.480, 168.400], ["M9", 64.480, 171.400], ["M9", 64.480, 174.400],
  ["M9", 69.880, 162.400], ["M9", 69.880, 165.400], ["M9", 69.880, 168.400], ["M9", 69.880, 171.400], ["M9", 69.880, 174.400],
  ["M9", 75.280, 162.400], ["M9", 75.280, 165.400], ["M9", 75.280, 168.400], ["M9", 75.280, 171.400], ["M9", 75.280, 174.400],
  ["M9", 64.480, 191.200], ["M9", 64.480, 194.200], ["M9", 64.480, 197.200], ["M9", 64.480, 200.200], ["M9", 64.480, 203.200],
  ["M9", 69.880, 191.200], ["M9", 69.880, 194.200], ["M9", 69.880, 197.200], ["M9", 69.880, 200.200], ["M9", 69.880, 203.200],
  ["M9", 75.280, 191.200], ["M9", 75.280, 194.200], ["M9", 75.280, 197.200], ["M9", 75.280, 200.200], ["M9", 75.280, 203.200],
  ["M9", 107.680, 18.400], ["M9", 107.680, 21.400], ["M9", 107.680, 24.400], ["M9", 107.680, 27.400], ["M9", 107.680, 30.400],
  ["M9", 113.080, 18.400], ["M9", 113.080, 21.400], ["M9", 113.080, 24.400], ["M9", 113.080, 27.400], ["M9", 113.080, 30.400],
  ["M9", 118.480, 18.400], ["M9", 118.480, 21.400], ["M9", 118.480, 24.400], ["M9", 118.480, 27.400], ["M9", 118.480, 30.400],
  ["M9", 107.680, 47.200], ["M9", 107.680, 50.200], ["M9", 107.680, 53.200], ["M9", 107.680, 56.200], ["M9", 107.680, 59.200],
  ["M9", 113.080, 47.200], ["M9", 113.080, 50.200], ["M9", 113.080, 53.200], ["M9", 113.080, 56.200], ["M9", 113.080, 59.200],
  ["M9", 118.480, 47.200], ["M9", 118.480, 50.200], ["M9", 118.480, 53.200], ["M9", 118.480, 56.200], ["M9", 118.480, 59.200],
  ["M9", 107.680, 76.000], ["M9", 107.680, 79.000], ["M9", 107.680, 82.000], ["M9", 107.680, 85.000], ["M9", 107.680, 88.000],
  ["M9", 113.080, 76.000], ["M9", 113.080, 79.000], ["M9", 113.080, 82.000], ["M9", 113.080, 85.000], ["M9", 113.080, 88.000],
  ["M9", 118.480, 76.000], ["M9", 118.480, 79.000], ["M9", 118.480, 82.000], ["M9", 118.480, 85.000], ["M9", 118.480, 88.000],
  ["M9", 107.680, 104.800], ["M9", 107.680, 107.800], ["M9", 107.680, 110.800], ["M9", 107.680, 113.800], ["M9", 107.680, 116.800],
  ["M9", 113.080, 104.800], ["M9", 113.080, 107.800], ["M9", 113.080, 110.800], ["M9", 113.080, 113.800], ["M9", 113.080, 116.800],
  ["M9", 118.480, 104.800], ["M9", 118.480, 107.800], ["M9", 118.480, 110.800], ["M9", 118.480, 113.800], ["M9", 118.480, 116.800],
  ["M9", 107.680, 133.600], ["M9", 107.680, 136.600], ["M9", 107.680, 139.600], ["M9", 107.680, 142.600], ["M9", 107.680, 145.600],
  ["M9", 113.080, 133.600], ["M9", 113.080, 136.600], ["M9", 113.080, 139.600], ["M9", 113.080, 142.600], ["M9", 113.080, 145.600],
  ["M9", 118.480, 133.600], ["M9", 118.480, 136.600], ["M9", 118.480, 139.600], ["M9", 118.480, 142.600], ["M9", 118.480, 145.600],
  ["M9", 107.680, 162.400], ["M9", 107.680, 165.400], ["M9", 107.680, 168.400], ["M9", 107.680, 171.400], ["M9", 107.680, 174.400],
  ["M9", 113.080, 162.400], ["M9", 113.080, 165.400], ["M9", 113.080, 168.400], ["M9", 113.080, 171.400], ["M9", 113.080, 174.400],
  ["M9", 118.480, 162.400], ["M9", 118.480, 165.400], ["M9", 118.480, 168.400], ["M9", 118.480, 171.400], ["M9", 118.480, 174.400],
  ["M9", 107.680, 191.200], ["M9", 107.680, 194.200], ["M9", 107.680, 197.200], ["M9", 107.680, 200.200], ["M9", 107.680, 203.200],
  ["M9", 113.080, 191.200], ["M9", 113.080, 194.200], ["M9", 113.080, 197.200], ["M9", 113.080, 200.200], ["M9", 113.080, 203.200],
  ["M9", 118.480, 191.200], ["M9", 118.480, 194.200], ["M9", 118.480, 197.200], ["M9", 118.480, 200.200], ["M9", 118.480, 203.200],
  ["M9", 150.880, 18.400], ["M9", 150.880, 21.400], ["M9", 150.880, 24.400], ["M9", 150.880, 27.400], ["M9", 150.880, 30.400],
  ["M9", 156.280, 18.400], ["M9", 156.280, 21.400], ["M9", 156.280, 24.400], ["M9", 156.280, 27.400], ["M9", 156.280, 30.400],
  ["M9", 161.680, 18.400], ["M9", 161.680, 21.400], ["M9", 161.680, 24.400], ["M9", 161.680, 27.400], ["M9", 161.680, 30.400],
  ["M9", 150.880, 47.200], ["M9", 150.880, 50.200], ["M9", 150.880, 53.200], ["M9", 150.880, 56.200], ["M9", 150.880, 59.200],
  ["M9", 156.280, 47.200], ["M9", 156.280, 50.200], ["M9", 156.280, 53.200], ["M9", 156.280, 56.200], ["M9", 156.280, 59.200],
  ["M9", 161.680, 47.200], ["M9", 161.680, 50.200], ["M9", 161.680, 53.200], ["M9", 161.680, 56.200], ["M9", 161.680, 59.200],
  ["M9", 150.880, 76.000], ["M9", 150.880, 79.000], ["M9", 150.880, 82.000], ["M9", 150.880, 85.000], ["M9", 150.880, 88.000],
  ["M9", 156.280, 76.000], ["M9", 156.280, 79.000], ["M9", 156.280, 82.000], ["M9", 156.280, 85.000], ["M9", 156.280, 88.000],
  ["M9", 161.680, 76.000], ["M9", 161.680, 79.000], ["M9", 161.680, 82.000], ["M9", 161.680, 85.000], ["M9", 161.680, 88.000],
  ["M9", 150.880, 104.800], ["M9", 150.880, 107.800], ["M9", 150.880, 110.800], ["M9", 150.880, 113.800], ["M9", 150.880, 116.800],
  ["M9", 156.280, 104.800], ["M9", 156.280, 107.800], ["M9", 156.280, 110.800], ["M9", 156.280, 113.800], ["M9", 156.280, 116.800],
  ["M9", 161.680, 104.800], ["M9", 161.680, 107.800], ["M9", 161.680, 110.800], ["M9", 161.680, 113.800], ["M9", 161.680, 116.800],
  ["M9", 150.880, 133.600], ["M9", 150.880, 136.600], ["M9", 150.880, 139.600], ["M9", 150.880, 142.600], ["M9", 150.880, 145.600],
  ["M9", 156.280, 133.600], ["M9", 156.280, 136.600], ["M9", 156.280, 139.600], ["M9", 156.280, 142.600], ["M9", 156.280, 145.600],
  ["M9", 161.680, 133.600], ["M9", 161.680, 136.600], ["M9", 161.680, 139.600], ["M9", 161.680, 142.600], ["M9", 161.680, 145.600],
  ["M9", 150.880, 162.400], ["M9", 150.880, 165.400], ["M9", 150.880, 168.400], ["M9", 150.880, 171.400], ["M9", 150.880, 174.400],
  ["M9", 156.280, 162.400], ["M9", 156.280, 165.400], ["M9", 156.280, 168.400], ["M9", 156.280, 171.400], ["M9", 156.280, 174.400],
  ["M9", 161.680, 162.400], ["M9", 161.680, 165.400], ["M9", 161.680, 168.400], ["M9", 161.680, 171.400], ["M9", 161.680, 174.400],
  ["M9", 150.880, 191.200], ["M9", 150.880, 194.200], ["M9", 150.880, 197.200], ["M9", 150.880, 200.200], ["M9", 150.880, 203.200],
  ["M9", 156.280, 191.200], ["M9", 156.280, 194.200], ["M9", 156.280, 197.200], ["M9", 156.280, 200.200], ["M9", 156.280, 203.200],
  ["M9", 161.680, 191.200], ["M9", 161.680, 194.200], ["M9", 161.680, 197.200], ["M9", 161.680, 200.200], ["M9", 161.680, 203.200],
  ["M9", 194.080, 18.400], ["M9", 194.080, 21.400], ["M9", 194.080, 24.400], ["M9", 194.080, 27.400], ["M9", 194.080, 30.400],
  ["M9", 199.480, 18.400], ["M9", 199.480, 21.400], ["M9", 199.480, 24.400], ["M9", 199.480, 27.400], ["M9", 199.480, 30.400],
  ["M9", 204.880, 18.400], ["M9", 204.880, 21.400], ["M9", 204.880, 24.400], ["M9", 204.880, 27.400], ["M9", 204.880, 30.400],
  ["M9", 194.080, 47.200], ["M9", 194.080, 50.200], ["M9", 194.080, 53.200], ["M9", 194.080, 56.200], ["M9", 194.080, 59.200],
  ["M9", 199.480, 47.200], ["M9", 199.480, 50.200], ["M9", 199.480, 53.200], ["M9", 199.480, 56.200], ["M9", 199.480, 59.200],
  ["M9", 204.880, 47.200], ["M9", 204.880, 50.200], ["M9", 204.880, 53.200], ["M9", 204.880, 56.200], ["M9", 204.880, 59.200],
  ["M9", 194.080, 76.000], ["M9", 194.080, 79.000], ["M9", 194.080, 82.000], ["M9", 194.080, 85.000], ["M9", 194.080, 88.000],
  ["M9", 199.480, 76.000], ["M9", 199.480, 79.000], ["M9", 199.480, 82.000], ["M9", 199.480, 85.000], ["M9", 199.480, 88.000],
  ["M9", 204.880, 76.000], ["M9", 204.880, 79.000], ["M9", 204.880, 82.000], ["M9", 204.880, 85.000], ["M9", 204.880, 88.000],
  ["M9", 194.080, 104.800], ["M9", 194.080, 107.800], ["M9", 194.080, 110.800], ["M9", 194.080, 113.800], ["M9", 194.080, 116.800],
  ["M9", 199.480, 104.800], ["M9", 199.480, 107.800], ["M9", 199.480, 110.800], ["M9", 199.480, 113.800], ["M9", 199.480, 116.800],
  ["M9", 204.880, 104.800], ["M9", 204.880, 107.800], ["M9", 204.880, 110.800], ["M9", 204.880, 113.800], ["M9", 204.880, 116.800],
  ["M9", 194.080, 133.600], ["M9", 194.080, 136.600], ["M9", 194.080, 139.600], ["M9", 194.080, 142.600], ["M9", 194.080, 145.600],
  ["M9", 199.480, 133.600], ["M9", 199.480, 136.600], ["M9", 199.480, 139.600], ["M9", 199.480, 142.600], ["M9", 199.480, 145.600],
  ["M9", 204.880, 133.600], ["M9", 204.880, 136.600], ["M9", 204.880, 139.600], ["M9", 204.880, 142.600], ["M9", 204.880, 145.600],
  ["M9", 194.080, 162.400], ["M9", 194.080, 165.400], ["M9", 194.080, 168.400], ["M9", 194.080, 171.400], ["M9", 194.080, 174.400],
  ["M9", 199.480, 162.400], ["M9", 199.480, 165.400], ["M9", 199.480, 168.400], ["M9", 199.480, 171.400], ["M9", 199.480, 174.400],
  ["M9", 204.880, 162.400], ["M9", 204.880, 165.400], ["M9", 204.880, 168.400], ["M9", 204.880, 171.400], ["M9", 204.880, 174.400],
  ["M9", 194.080, 191.200], ["M9", 194.080, 194.200], ["M9", 194.080, 197.200], ["M9", 194.080, 200.200], ["M9", 194.080, 203.200],
  ["M9", 199.480, 191.200], ["M9", 199.480, 194.200], ["M9", 199.480, 197.200], ["M9", 199.480, 200.200], ["M9", 199.480, 203.200],
  ["M9", 204.880, 191.200], ["M9", 204.880, 194.200], ["M9", 204.880, 197.200], ["M9", 204.880, 200.200], ["M9", 204.880, 203.200],
  ["M9", 237.280, 18.400], ["M9", 237.280, 21.400], ["M9", 237.280, 24.400], ["M9", 237.280, 27.400], ["M9", 237.280, 30.400],
  ["M9", 242.680, 18.400], ["M9", 242.680, 21.400], ["M9", 242.680, 24.400], ["M9", 242.680, 27.400], ["M9", 242.680, 30.400],
  ["M9", 248.080, 18.400], ["M9", 248.080, 21.400], ["M9", 248.080, 24.400], ["M9", 248.080, 27.400], ["M9", 248.080, 30.400],
  ["M9", 237.280, 47.200], ["M9", 237.280, 50.200], ["M9", 237.280, 53.200], ["M9", 237.280, 56.200], ["M9", 237.280, 59.200],
  ["M9", 242.680, 47.200], ["M9", 242.680, 50.200], ["M9", 242.680, 53.200], ["M9", 242.680, 56.200], ["M9", 242.680, 59.200],
  ["M9", 248.080, 47.200], ["M9", 248.080, 50.200], ["M9", 248.080, 53.200], ["M9", 248.080, 56.200], ["M9", 248.080, 59.200],
  ["M9", 237.280, 76.000], ["M9", 237.280, 79.000], ["M9", 237.280, 82.000], ["M9", 237.280, 85.000], ["M9", 237.280, 88.000],
  ["M9", 242.680, 76.000], ["M9", 242.680, 79.000], ["M9", 242.680, 82.000], ["M9", 242.680, 85.000], ["M9", 242.680, 88.000],
  ["M9", 248.080, 76.000], ["M9", 248.080, 79.000], ["M9", 248.080, 82.000], ["M9", 248.080, 85.000], ["M9", 248.080, 88.000],
  ["M9", 237.280, 104.800], ["M9", 237.280, 107.800], ["M9", 237.280, 110.800], ["M9", 237.280, 113.800], ["M9", 237.280, 116.800],
  ["M9", 242.680, 104.800], ["M9", 242.680, 107.800], ["M9", 242.680, 110.800], ["M9", 242.680, 113.800], ["M9", 242.680, 116.800],
  ["M9", 248.080, 104.800], ["M9", 248.080, 107.800], ["M9", 248.080, 110.800], ["M9", 248.080, 113.800], ["M9", 248.080, 116.800],
  ["M9", 237.280, 133.600], ["M9", 237.280, 136.600], ["M9", 237.280, 139.600], ["M9", 237.280, 142.600], ["M9", 237.280, 145.600],
  ["M9", 242.680, 133.600], ["M9", 242.680, 136.600], ["M9", 242.680, 139.600], ["M9", 242.680, 142.600], ["M9", 242.680, 145.600],
  ["M9", 248.080, 133.600], ["M9", 248.080, 136.600], ["M9", 248.080, 139.600], ["M9", 248.080, 142.600], ["M9", 248.080, 145.600],
  ["M9", 237.280, 162.400], ["M9", 237.280, 165.400], ["M9", 237.280, 168.400], ["M9", 237.280, 171.400], ["M9", 237.280, 174.400],
  ["M9", 242.680, 162.400], ["M9", 242.680, 165.400], ["M9", 242.680, 168.400], ["M9", 242.680, 171.400], ["M9", 242.680, 174.400],
  ["M9", 248.080, 162.400], ["M9", 248.080, 165.400], ["M9", 248.080, 168.400], ["M9", 248.080, 171.400], ["M9", 248.080, 174.400],
  ["M9", 237.280, 191.200], ["M9", 237.280, 194.200], ["M9", 237.280, 197.200], ["M9", 237.280, 200.200], ["M9", 237.280, 203.200],
  ["M9", 242.680, 191.200], ["M9", 242.680, 194.200], ["M9", 242.680, 197.200], ["M9", 242.680, 200.200], ["M9", 242.680, 203.200],
  ["M9", 248.080, 191.200], ["M9", 248.080, 194.200], ["M9", 248.080, 197.200], ["M9", 248.080, 200.200], ["M9", 248.080, 203.200],
  ["M9", 264.280, 18.400], ["M9", 264.280, 21.400], ["M9", 264.280, 24.400], ["M9", 264.280, 27.400], ["M9", 264.280, 30.400],
  ["M9", 269.680, 18.400], ["M9", 269.680, 21.400], ["M9", 269.680, 24.400], ["M9", 269.680, 27.400], ["M9", 269.680, 30.400],
  ["M9", 264.280, 47.200], ["M9", 264.280, 50.200], ["M9", 264.280, 53.200], ["M9", 264.280, 56.200], ["M9", 264.280, 59.200],
  ["M9", 269.680, 47.200], ["M9", 269.680, 50.200], ["M9", 269.680, 53.200], ["M9", 269.680, 56.200], ["M9", 269.680, 59.200],
  ["M9", 264.280, 76.000], ["M9", 264.280, 79.000], ["M9", 264.280, 82.000], ["M9", 264.280, 85.000], ["M9", 264.280, 88.000],
  ["M9", 269.680, 76.000], ["M9", 269.680, 79.000], ["M9", 269.680, 82.000], ["M9", 269.680, 85.000], ["M9", 269.680, 88.000],
  ["M9", 264.280, 133.600], ["M9", 264.280, 136.600], ["M9", 264.280, 139.600], ["M9", 264.280, 142.600], ["M9", 264.280, 145.600],
  ["M9", 269.680, 133.600], ["M9", 269.680, 136.600], ["M9", 269.680, 139.600], ["M9", 269.680, 142.600], ["M9", 269.680, 145.600],
  ["M9", 264.280, 162.400], ["M9", 264.280, 165.400], ["M9", 264.280, 168.400], ["M9", 264.280, 171.400], ["M9", 264.280, 174.400],
  ["M9", 269.680, 162.400], ["M9", 269.680, 165.400], ["M9", 269.680, 168.400], ["M9", 269.680, 171.400], ["M9", 269.680, 174.400],
  ["M9", 264.280, 191.200], ["M9", 264.280, 194.200], ["M9", 264.280, 197.200], ["M9", 264.280, 200.200], ["M9", 264.280, 203.200],
  ["M9", 269.680, 191.200], ["M9", 269.680, 194.200], ["M9", 269.680, 197.200], ["M9", 269.680, 200.200], ["M9", 269.680, 203.200],
  ["M9", 280.480, 18.400], ["M9", 280.480, 21.400], ["M9", 280.480, 24.400], ["M9", 280.480, 27.400], ["M9", 280.480, 30.400],
  ["M9", 285.880, 18.400], ["M9", 285.880, 21.400], ["M9", 285.880, 24.400], ["M9", 285.880, 27.400], ["M9", 285.880, 30.400],
  ["M9", 291.280, 18.400], ["M9", 291.280, 21.400], ["M9", 291.280, 24.400], ["M9", 291.280, 27.400], ["M9", 291.280, 30.400],
  ["M9", 280.480, 47.200], ["M9", 280.480, 50.200], ["M9", 280.480, 53.200], ["M9", 280.480, 56.200], ["M9", 280.480, 59.200],
  ["M9", 285.880, 47.200], ["M9", 285.880, 50.200], ["M9", 285.880, 53.200], ["M9", 285.880, 56.200], ["M9", 285.880, 59.200],
  ["M9", 291.280, 47.200], ["M9", 291.280, 50.200], ["M9", 291.280, 53.200], ["M9", 291.280, 56.200], ["M9", 291.280, 59.200],
  ["M9", 280.480, 76.000], ["M9", 280.480, 79.000], ["M9", 280.480, 82.000], ["M9", 280.480, 85.000], ["M9", 280.480, 88.000],
  ["M9", 285.880, 76.000], ["M9", 285.880, 79.000], ["M9", 285.880, 82.000], ["M9", 285.880, 85.000], ["M9", 285.880, 88.000],
  ["M9", 291.280, 76.000], ["M9", 291.280, 79.000], ["M9", 291.280, 82.000], ["M9", 291.280, 85.000], ["M9", 291.280, 88.000],
  ["M9", 280.480, 104.800], ["M9", 280.480, 107.800], ["M9", 280.480, 110.800], ["M9", 280.480, 113.800], ["M9", 280.480, 116.800],
  ["M9", 285.880, 104.800], ["M9", 285.880, 107.800], ["M9", 285.880, 110.800], ["M9", 285.880, 113.800], ["M9", 285.880, 116.800],
  ["M9", 291.280, 104.800], ["M9", 291.280, 107.800], ["M9", 291.280, 110.800], ["M9", 291.280, 113.800], ["M9", 291.280, 116.800],
  ["M9", 280.480, 133.600], ["M9", 280.480, 136.600], ["M9", 280.480, 139.600], ["M9", 280.480, 142.600], ["M9", 280.480, 145.600],
  ["M9", 285.880, 133.600], ["M9", 285.880, 136.600], ["M9", 285.880, 139.600], ["M9", 285.880, 142.600], ["M9", 285.880, 145.600],
  ["M9", 291.280, 133.600], ["M9", 291.280, 136.600], ["M9", 291.280, 139.600], ["M9", 291.280, 142.600], ["M9", 291.280, 145.600],
  ["M9", 280.480, 162.400], ["M9", 280.480, 165.400], ["M9", 280.480, 168.400], ["M9", 280.480, 171.400], ["M9", 280.480, 174.400],
  ["M9", 285.880, 162.400], ["M9", 285.880, 165.400], ["M9", 285.880, 168.400], ["M9", 285.880, 171.400], ["M9", 285.880, 174.400],
  ["M9", 291.280, 162.400], ["M9", 291.280, 165.400], ["M9", 291.280, 168.400], ["M9", 291.280, 171.400], ["M9", 291.280, 174.400],
  ["M9", 280.480, 191.200], ["M9", 280.480, 194.200], ["M9", 280.480, 197.200], ["M9", 280.480, 200.200], ["M9", 280.480, 203.200],
  ["M9", 285.880, 191.200], ["M9", 285.880, 194.200], ["M9", 285.880, 197.200], ["M9", 285.880, 200.200], ["M9", 285.880, 203.200],
  ["M9", 291.280, 191.200], ["M9", 291.280, 194.200], ["M9", 291.280, 197.200], ["M9", 291.280, 200.200], ["M9", 291.280, 203.200],
  ["M9", 323.680, 18.400], ["M9", 323.680, 21.400], ["M9", 323.680, 24.400], ["M9", 323.680, 27.400], ["M9", 323.680, 30.400],
  ["M9", 329.080, 18.400], ["M9", 329.080, 21.400], ["M9", 329.080, 24.400], ["M9", 329.080, 27.400], ["M9", 329.080, 30.400],
  ["M9", 323.680, 47.200], ["M9", 323.680, 50.200], ["M9", 323.680, 53.200], ["M9", 323.680, 56.200], ["M9", 323.680, 59.200],
  ["M9", 329.080, 47.200], ["M9", 329.080, 50.200], ["M9", 329.080, 53.200], ["M9", 329.080, 56.200], ["M9", 329.080, 59.200],
  ["M9", 323.680, 76.000], ["M9", 323.680, 79.000], ["M9", 323.680, 82.000], ["M9", 323.680, 85.000], ["M9", 323.680, 88.000],
  ["M9", 329.080, 76.000], ["M9", 329.080, 79.000], ["M9", 329.080, 82.000], ["M9", 329.080, 85.000], ["M9", 329.080, 88.000],
  ["M9", 323.680, 104.800], ["M9", 323.680, 107.800], ["M9", 323.680, 110.800], ["M9", 323.680, 113.800], ["M9", 323.680, 116.800],
  ["M9", 329.080, 104.800], ["M9", 329.080, 107.800], ["M9", 329.080, 110.800], ["M9", 329.080, 113.800], ["M9", 329.080, 116.800],
  ["M9", 323.680, 133.600], ["M9", 323.680, 136.600], ["M9", 323.680, 139.600], ["M9", 323.680, 142.600], ["M9", 323.680, 145.600],
  ["M9", 329.080, 133.600], ["M9", 329.080, 136.600], ["M9", 329.080, 139.600], ["M9", 329.080, 142.600], ["M9", 329.080, 145.600],
  ["M9", 323.680, 162.400], ["M9", 323.680, 165.400], ["M9", 323.680, 168.400], ["M9", 323.680, 171.400], ["M9", 323.680, 174.400],
  ["M9", 329.080, 162.400], ["M9", 329.080, 165.400], ["M9", 329.080, 168.400], ["M9", 329.080, 171.400], ["M9", 329.080, 174.400],
  ["M9", 323.680, 191.200], ["M9", 323.680, 194.200], ["M9", 323.680, 197.200], ["M9", 323.680, 200.200], ["M9", 323.680, 203.200],
  ["M9", 329.080, 191.200], ["M9", 329.080, 194.200], ["M9", 329.080, 197.200], ["M9", 329.080, 200.200], ["M9", 329.080, 203.200],
]
