# written by make large-bumps (flow/top/bumps.py) from the routed large-model top
[power]
# pads over the score_cluster at 319.2 137.3: VDD 9, VSS 6
# pads over the score_cluster at 6.5 142.1: VDD 6, VSS 9
# pads over the score_cluster at 319.2 15.0: VDD 6, VSS 6
# pads over the score_cluster at 6.5 6.0: VDD 9, VSS 9
sources.VDD = [
  ["M9", 7.780, 4.000], ["M9", 7.780, 7.000], ["M9", 7.780, 10.000], ["M9", 7.780, 13.000], ["M9", 7.780, 16.000],
  ["M9", 13.180, 4.000], ["M9", 13.180, 7.000], ["M9", 13.180, 10.000], ["M9", 13.180, 13.000], ["M9", 13.180, 16.000],
  ["M9", 7.780, 47.200], ["M9", 7.780, 50.200], ["M9", 7.780, 53.200], ["M9", 7.780, 56.200], ["M9", 7.780, 59.200],
  ["M9", 13.180, 47.200], ["M9", 13.180, 50.200], ["M9", 13.180, 53.200], ["M9", 13.180, 56.200], ["M9", 13.180, 59.200],
  ["M9", 7.780, 90.400], ["M9", 7.780, 93.400], ["M9", 7.780, 96.400], ["M9", 7.780, 99.400], ["M9", 7.780, 102.400],
  ["M9", 13.180, 90.400], ["M9", 13.180, 93.400], ["M9", 13.180, 96.400], ["M9", 13.180, 99.400], ["M9", 13.180, 102.400],
  ["M9", 7.780, 133.600], ["M9", 7.780, 136.600], ["M9", 7.780, 139.600], ["M9", 7.780, 142.600], ["M9", 7.780, 145.600],
  ["M9", 13.180, 133.600], ["M9", 13.180, 136.600], ["M9", 13.180, 139.600], ["M9", 13.180, 142.600], ["M9", 13.180, 145.600],
  ["M9", 7.780, 176.800], ["M9", 7.780, 179.800], ["M9", 7.780, 182.800], ["M9", 7.780, 185.800], ["M9", 7.780, 188.800],
  ["M9", 13.180, 176.800], ["M9", 13.180, 179.800], ["M9", 13.180, 182.800], ["M9", 13.180, 185.800], ["M9", 13.180, 188.800],
  ["M9", 7.780, 220.000], ["M9", 7.780, 223.000], ["M9", 7.780, 226.000], ["M9", 7.780, 229.000], ["M9", 7.780, 232.000],
  ["M9", 13.180, 220.000], ["M9", 13.180, 223.000], ["M9", 13.180, 226.000], ["M9", 13.180, 229.000], ["M9", 13.180, 232.000],
  ["M9", 45.580, 4.000], ["M9", 45.580, 7.000], ["M9", 45.580, 10.000], ["M9", 45.580, 13.000], ["M9", 45.580, 16.000],
  ["M9", 50.980, 4.000], ["M9", 50.980, 7.000], ["M9", 50.980, 10.000], ["M9", 50.980, 13.000], ["M9", 50.980, 16.000],
  ["M9", 56.380, 4.000], ["M9", 56.380, 7.000], ["M9", 56.380, 10.000], ["M9", 56.380, 13.000], ["M9", 56.380, 16.000],
  ["M9", 45.580, 47.200], ["M9", 45.580, 50.200], ["M9", 45.580, 53.200], ["M9", 45.580, 56.200], ["M9", 45.580, 59.200],
  ["M9", 50.980, 47.200], ["M9", 50.980, 50.200], ["M9", 50.980, 53.200], ["M9", 50.980, 56.200], ["M9", 50.980, 59.200],
  ["M9", 56.380, 47.200], ["M9", 56.380, 50.200], ["M9", 56.380, 53.200], ["M9", 56.380, 56.200], ["M9", 56.380, 59.200],
  ["M9", 45.580, 90.400], ["M9", 45.580, 93.400], ["M9", 45.580, 96.400], ["M9", 45.580, 99.400], ["M9", 45.580, 102.400],
  ["M9", 50.980, 90.400], ["M9", 50.980, 93.400], ["M9", 50.980, 96.400], ["M9", 50.980, 99.400], ["M9", 50.980, 102.400],
  ["M9", 56.380, 90.400], ["M9", 56.380, 93.400], ["M9", 56.380, 96.400], ["M9", 56.380, 99.400], ["M9", 56.380, 102.400],
  ["M9", 45.580, 133.600], ["M9", 45.580, 136.600], ["M9", 45.580, 139.600], ["M9", 45.580, 142.600], ["M9", 45.580, 145.600],
  ["M9", 50.980, 133.600], ["M9", 50.980, 136.600], ["M9", 50.980, 139.600], ["M9", 50.980, 142.600], ["M9", 50.980, 145.600],
  ["M9", 56.380, 133.600], ["M9", 56.380, 136.600], ["M9", 56.380, 139.600], ["M9", 56.380, 142.600], ["M9", 56.380, 145.600],
  ["M9", 45.580, 176.800], ["M9", 45.580, 179.800], ["M9", 45.580, 182.800], ["M9", 45.580, 185.800], ["M9", 45.580, 188.800],
  ["M9", 50.980, 176.800], ["M9", 50.980, 179.800], ["M9", 50.980, 182.800], ["M9", 50.980, 185.800], ["M9", 50.980, 188.800],
  ["M9", 56.380, 176.800], ["M9", 56.380, 179.800], ["M9", 56.380, 182.800], ["M9", 56.380, 185.800], ["M9", 56.380, 188.800],
  ["M9", 45.580, 220.000], ["M9", 45.580, 223.000], ["M9", 45.580, 226.000], ["M9", 45.580, 229.000], ["M9", 45.580, 232.000],
  ["M9", 50.980, 220.000], ["M9", 50.980, 223.000], ["M9", 50.980, 226.000], ["M9", 50.980, 229.000], ["M9", 50.980, 232.000],
  ["M9", 56.380, 220.000], ["M9", 56.380, 223.000], ["M9", 56.380, 226.000], ["M9", 56.380, 229.000], ["M9", 56.380, 232.000],
  ["M9", 88.780, 4.000], ["M9", 88.780, 7.000], ["M9", 88.780, 10.000], ["M9", 88.780, 13.000], ["M9", 88.780, 16.000],
  ["M9", 94.180, 4.000], ["M9", 94.180, 7.000], ["M9", 94.180, 10.000], ["M9", 94.180, 13.000], ["M9", 94.180, 16.000],
  ["M9", 99.580, 4.000], ["M9", 99.580, 7.000], ["M9", 99.580, 10.000], ["M9", 99.580, 13.000], ["M9", 99.580, 16.000],
  ["M9", 88.780, 47.200], ["M9", 88.780, 50.200], ["M9", 88.780, 53.200], ["M9", 88.780, 56.200], ["M9", 88.780, 59.200],
  ["M9", 94.180, 47.200], ["M9", 94.180, 50.200], ["M9", 94.180, 53.200], ["M9", 94.180, 56.200], ["M9", 94.180, 59.200],
  ["M9", 99.580, 47.200], ["M9", 99.580, 50.200], ["M9", 99.580, 53.200], ["M9", 99.580, 56.200], ["M9", 99.580, 59.200],
  ["M9", 88.780, 90.400], ["M9", 88.780, 93.400], ["M9", 88.780, 96.400], ["M9", 88.780, 99.400], ["M9", 88.780, 102.400],
  ["M9", 94.180, 90.400], ["M9", 94.180, 93.400], ["M9", 94.180, 96.400], ["M9", 94.180, 99.400], ["M9", 94.180, 102.400],
  ["M9", 99.580, 90.400], ["M9", 99.580, 93.400], ["M9", 99.580, 96.400], ["M9", 99.580, 99.400], ["M9", 99.580, 102.400],
  ["M9", 88.780, 133.600], ["M9", 88.780, 136.600], ["M9", 88.780, 139.600], ["M9", 88.780, 142.600], ["M9", 88.780, 145.600],
  ["M9", 94.180, 133.600], ["M9", 94.180, 136.600], ["M9", 94.180, 139.600], ["M9", 94.180, 142.600], ["M9", 94.180, 145.600],
  ["M9", 99.580, 133.600], ["M9", 99.580, 136.600], ["M9", 99.580, 139.600], ["M9", 99.580, 142.600], ["M9", 99.580, 145.600],
  ["M9", 88.780, 176.800], ["M9", 88.780, 179.800], ["M9", 88.780, 182.800], ["M9", 88.780, 185.800], ["M9", 88.780, 188.800],
  ["M9", 94.180, 176.800], ["M9", 94.180, 179.800], ["M9", 94.180, 182.800], ["M9", 94.180, 185.800], ["M9", 94.180, 188.800],
  ["M9", 99.580, 176.800], ["M9", 99.580, 179.800], ["M9", 99.580, 182.800], ["M9", 99.580, 185.800], ["M9", 99.580, 188.800],
  ["M9", 88.780, 220.000], ["M9", 88.780, 223.000], ["M9", 88.780, 226.000], ["M9", 88.780, 229.000], ["M9", 88.780, 232.000],
  ["M9", 94.180, 220.000], ["M9", 94.180, 223.000], ["M9", 94.180, 226.000], ["M9", 94.180, 229.000], ["M9", 94.180, 232.000],
  ["M9", 99.580, 220.000], ["M9", 99.580, 223.000], ["M9", 99.580, 226.000], ["M9", 99.580, 229.000], ["M9", 99.580, 232.000],
  ["M9", 131.980, 4.000], ["M9", 131.980, 7.000], ["M9", 131.980, 10.000], ["M9", 131.980, 13.000], ["M9", 131.980, 16.000],
  ["M9", 137.380, 4.000], ["M9", 137.380, 7.000], ["M9", 137.380, 10.000], ["M9", 137.380, 13.000], ["M9", 137.380, 16.000],
  ["M9", 142.780, 4.000], ["M9", 142.780, 7.000], ["M9", 142.780, 10.000], ["M9", 142.780, 13.000], ["M9", 142.780, 16.000],
  ["M9", 131.980, 47.200], ["M9", 131.980, 50.200], ["M9", 131.980, 53.200], ["M9", 131.980, 56.200], ["M9", 131.980, 59.200],
  ["M9", 137.380, 47.200], ["M9", 137.380, 50.200], ["M9", 137.380, 53.200], ["M9", 137.380, 56.200], ["M9", 137.380, 59.200],
  ["M9", 142.780, 47.200], ["M9", 142.780, 50.200], ["M9", 142.780, 53.200], ["M9", 142.780, 56.200], ["M9", 142.780, 59.200],
  ["M9", 131.980, 90.400], ["M9", 131.980, 93.400], ["M9", 131.980, 96.400], ["M9", 131.980, 99.400], ["M9", 131.980, 102.400],
  ["M9", 137.380, 90.400], ["M9", 137.380, 93.400], ["M9", 137.380, 96.400], ["M9", 137.380, 99.400], ["M9", 137.380, 102.400],
  ["M9", 142.780, 90.400], ["M9", 142.780, 93.400], ["M9", 142.780, 96.400], ["M9", 142.780, 99.400], ["M9", 142.780, 102.400],
  ["M9", 131.980, 133.600], ["M9", 131.980, 136.600], ["M9", 131.980, 139.600], ["M9", 131.980, 142.600], ["M9", 131.980, 145.600],
  ["M9", 137.380, 133.600], ["M9", 137.380, 136.600], ["M9", 137.380, 139.600], ["M9", 137.380, 142.600], ["M9", 137.380, 145.600],
  ["M9", 142.780, 133.600], ["M9", 142.780, 136.600], ["M9", 142.780, 139.600], ["M9", 142.780, 142.600], ["M9", 142.780, 145.600],
  ["M9", 131.980, 176.800], ["M9", 131.980, 179.800], ["M9", 131.980, 182.800], ["M9", 131.980, 185.800], ["M9", 131.980, 188.800],
  ["M9", 137.380, 176.800], ["M9", 137.380, 179.800], ["M9", 137.380, 182.800], ["M9", 137.380, 185.800], ["M9", 137.380, 188.800],
  ["M9", 142.780, 176.800], ["M9", 142.780, 179.800], ["M9", 142.780, 182.800], ["M9", 142.780, 185.800], ["M9", 142.780, 188.800],
  ["M9", 131.980, 220.000], ["M9", 131.980, 223.000], ["M9", 131.980, 226.000], ["M9", 131.980, 229.000], ["M9", 131.980, 232.000],
  ["M9", 137.380, 220.000], ["M9", 137.380, 223.000], ["M9", 137.380, 226.000], ["M9", 137.380, 229.000], ["M9", 137.380, 232.000],
  ["M9", 142.780, 220.000], ["M9", 142.780, 223.000], ["M9", 142.780, 226.000], ["M9", 142.780, 229.000], ["M9", 142.780, 232.000],
  ["M9", 175.180, 4.000], ["M9", 175.180, 7.000], ["M9", 175.180, 10.000], ["M9", 175.180, 13.000], ["M9", 175.180, 16.000],
  ["M9", 180.580, 4.000], ["M9", 180.580, 7.000], ["M9", 180.580, 10.000], ["M9", 180.580, 13.000], ["M9", 180.580, 16.000],
  ["M9", 185.980, 4.000], ["M9", 185.980, 7.000], ["M9", 185.980, 10.000], ["M9", 185.980, 13.000], ["M9", 185.980, 16.000],
  ["M9", 175.180, 47.200], ["M9", 175.180, 50.200], ["M9", 175.180, 53.200], ["M9", 175.180, 56.200], ["M9", 175.180, 59.200],
  ["M9", 180.580, 47.200], ["M9", 180.580, 50.200], ["M9", 180.580, 53.200], ["M9", 180.580, 56.200], ["M9", 180.580, 59.200],
  ["M9", 185.980, 47.200], ["M9", 185.980, 50.200], ["M9", 185.980, 53.200], ["M9", 185.980, 56.200], ["M9", 185.980, 59.200],
  ["M9", 175.180, 90.400], ["M9", 175.180, 93.400], ["M9", 175.180, 96.400], ["M9", 175.180, 99.400], ["M9", 175.180, 102.400],
  ["M9", 180.580, 90.400], ["M9", 180.580, 93.400], ["M9", 180.580, 96.400], ["M9", 180.580, 99.400], ["M9", 180.580, 102.400],
  ["M9", 185.980, 90.400], ["M9", 185.980, 93.400], ["M9", 185.980, 96.400], ["M9", 185.980, 99.400], ["M9", 185.980, 102.400],
  ["M9", 175.180, 133.600], ["M9", 175.180, 136.600], ["M9", 175.180, 139.600], ["M9", 175.180, 142.600], ["M9", 175.180, 145.600],
  ["M9", 180.580, 133.600], ["M9", 180.580, 136.600], ["M9", 180.580, 139.600], ["M9", 180.580, 142.600], ["M9", 180.580, 145.600],
  ["M9", 185.980, 133.600], ["M9", 185.980, 136.600], ["M9", 185.980, 139.600], ["M9", 185.980, 142.600], ["M9", 185.980, 145.600],
  ["M9", 175.180, 176.800], ["M9", 175.180, 179.800], ["M9", 175.180, 182.800], ["M9", 175.180, 185.800], ["M9", 175.180, 188.800],
  ["M9", 180.580, 176.800], ["M9", 180.580, 179.800], ["M9", 180.580, 182.800], ["M9", 180.580, 185.800], ["M9", 180.580, 188.800],
  ["M9", 185.980, 176.800], ["M9", 185.980, 179.800], ["M9", 185.980, 182.800], ["M9", 185.980, 185.800], ["M9", 185.980, 188.800],
  ["M9", 175.180, 220.000], ["M9", 175.180, 223.000], ["M9", 175.180, 226.000], ["M9", 175.180, 229.000], ["M9", 175.180, 232.000],
  ["M9", 180.580, 220.000], ["M9", 180.580, 223.000], ["M9", 180.580, 226.000], ["M9", 180.580, 229.000], ["M9", 180.580, 232.000],
  ["M9", 185.980, 220.000], ["M9", 185.980, 223.000], ["M9", 185.980, 226.000], ["M9", 185.980, 229.000], ["M9", 185.980, 232.000],
  ["M9", 218.380, 4.000], ["M9", 218.380, 7.000], ["M9", 218.380, 10.000], ["M9", 218.380, 13.000], ["M9", 218.380, 16.000],
  ["M9", 223.780, 4.000], ["M9", 223.780, 7.000], ["M9", 223.780, 10.000], ["M9", 223.780, 13.000], ["M9", 223.780, 16.000],
  ["M9", 229.180, 4.000], ["M9", 229.180, 7.000], ["M9", 229.180, 10.000], ["M9", 229.180, 13.000], ["M9", 229.180, 16.000],
  ["M9", 218.380, 47.200], ["M9", 218.380, 50.200], ["M9", 218.380, 53.200], ["M9", 218.380, 56.200], ["M9", 218.380, 59.200],
  ["M9", 223.780, 47.200], ["M9", 223.780, 50.200], ["M9", 223.780, 53.200], ["M9", 223.780, 56.200], ["M9", 223.780, 59.200],
  ["M9", 229.180, 47.200], ["M9", 229.180, 50.200], ["M9", 229.180, 53.200], ["M9", 229.180, 56.200], ["M9", 229.180, 59.200],
  ["M9", 218.380, 90.400], ["M9", 218.380, 93.400], ["M9", 218.380, 96.400], ["M9", 218.380, 99.400], ["M9", 218.380, 102.400],
  ["M9", 223.780, 90.400], ["M9", 223.780, 93.400], ["M9", 223.780, 96.400], ["M9", 223.780, 99.400], ["M9", 223.780, 102.400],
  ["M9", 229.180, 90.400], ["M9", 229.180, 93.400], ["M9", 229.180, 96.400], ["M9", 229.180, 99.400], ["M9", 229.180, 102.400],
  ["M9", 218.380, 133.600], ["M9", 218.380, 136.600], ["M9", 218.380, 139.600], ["M9", 218.380, 142.600], ["M9", 218.380, 145.600],
  ["M9", 223.780, 133.600], ["M9", 223.780, 136.600], ["M9", 223.780, 139.600], ["M9", 223.780, 142.600], ["M9", 223.780, 145.600],
  ["M9", 229.180, 133.600], ["M9", 229.180, 136.600], ["M9", 229.180, 139.600], ["M9", 229.180, 142.600], ["M9", 229.180, 145.600],
  ["M9", 218.380, 176.800], ["M9", 218.380, 179.800], ["M9", 218.380, 182.800], ["M9", 218.380, 185.800], ["M9", 218.380, 188.800],
  ["M9", 223.780, 176.800], ["M9", 223.780, 179.800], ["M9", 223.780, 182.800], ["M9", 223.780, 185.800], ["M9", 223.780, 188.800],
  ["M9", 229.180, 176.800], ["M9", 229.180, 179.800], ["M9", 229.180, 182.800], ["M9", 229.180, 185.800], ["M9", 229.180, 188.800],
  ["M9", 218.380, 220.000], ["M9", 218.380, 223.000], ["M9", 218.380, 226.000], ["M9", 218.380, 229.000], ["M9", 218.380, 232.000],
  ["M9", 223.780, 220.000], ["M9", 223.780, 223.000], ["M9", 223.780, 226.000], ["M9", 223.780, 229.000], ["M9", 223.780, 232.000],
  ["M9", 229.180, 220.000], ["M9", 229.180, 223.000], ["M9", 229.180, 226.000], ["M9", 229.180, 229.000], ["M9", 229.180, 232.000],
  ["M9", 261.580, 4.000], ["M9", 261.580, 7.000], ["M9", 261.580, 10.000], ["M9", 261.580, 13.000], ["M9", 261.580, 16.000],
  ["M9", 266.980, 4.000], ["M9", 266.980, 7.000], ["M9", 266.980, 10.000], ["M9", 266.980, 13.000], ["M9", 266.980, 16.000],
  ["M9", 272.380, 4.000], ["M9", 272.380, 7.000], ["M9", 272.380, 10.000], ["M9", 272.380, 13.000], ["M9", 272.380, 16.000],
  ["M9", 261.580, 47.200], ["M9", 261.580, 50.200], ["M9", 261.580, 53.200], ["M9", 261.580, 56.200], ["M9", 261.580, 59.200],
  ["M9", 266.980, 47.200], ["M9", 266.980, 50.200], ["M9", 266.980, 53.200], ["M9", 266.980, 56.200], ["M9", 266.980, 59.200],
  ["M9", 272.380, 47.200], ["M9", 272.380, 50.200], ["M9", 272.380, 53.200], ["M9", 272.380, 56.200], ["M9", 272.380, 59.200],
  ["M9", 261.580, 90.400], ["M9", 261.580, 93.400], ["M9", 261.580, 96.400], ["M9", 261.580, 99.400], ["M9", 261.580, 102.400],
  ["M9", 266.980, 90.400], ["M9", 266.980, 93.400], ["M9", 266.980, 96.400], ["M9", 266.980, 99.400], ["M9", 266.980, 102.400],
  ["M9", 272.380, 90.400], ["M9", 272.380, 93.400], ["M9", 272.380, 96.400], ["M9", 272.380, 99.400], ["M9", 272.380, 102.400],
  ["M9", 261.580, 133.600], ["M9", 261.580, 136.600], ["M9", 261.580, 139.600], ["M9", 261.580, 142.600], ["M9", 261.580, 145.600],
  ["M9", 266.980, 133.600], ["M9", 266.980, 136.600], ["M9", 266.980, 139.600], ["M9", 266.980, 142.600], ["M9", 266.980, 145.600],
  ["M9", 272.380, 133.600], ["M9", 272.380, 136.600], ["M9", 272.380, 139.600], ["M9", 272.380, 142.600], ["M9", 272.380, 145.600],
  ["M9", 261.580, 176.800], ["M9", 261.580, 179.800], ["M9", 261.580, 182.800], ["M9", 261.580, 185.800], ["M9", 261.580, 188.800],
  ["M9", 266.980, 176.800], ["M9", 266.980, 179.800], ["M9", 266.980, 182.800], ["M9", 266.980, 185.800], ["M9", 266.980, 188.800],
  ["M9", 272.380, 176.800], ["M9", 272.380, 179.800], ["M9", 272.380, 182.800], ["M9", 272.380, 185.800], ["M9", 272.380, 188.800],
  ["M9", 261.580, 220.000], ["M9", 261.580, 223.000], ["M9", 261.580, 226.000], ["M9", 261.580, 229.000], ["M9", 261.580, 232.000],
  ["M9", 266.980, 220.000], ["M9", 266.980, 223.000], ["M9", 266.980, 226.000], ["M9", 266.980, 229.000], ["M9", 266.980, 232.000],
  ["M9", 272.380, 220.000], ["M9", 272.380, 223.000], ["M9", 272.380, 226.000], ["M9", 272.380, 229.000], ["M9", 272.380, 232.000],
  ["M9", 304.780, 4.000], ["M9", 304.780, 7.000], ["M9", 304.780, 10.000], ["M9", 304.780, 13.000], ["M9", 304.780, 16.000],
  ["M9", 310.180, 4.000], ["M9", 310.180, 7.000], ["M9", 310.180, 10.000], ["M9", 310.180, 13.000], ["M9", 310.180, 16.000],
  ["M9", 315.580, 4.000], ["M9", 315.580, 7.000], ["M9", 315.580, 10.000], ["M9", 315.580, 13.000], ["M9", 315.580, 16.000],
  ["M9", 304.780, 47.200], ["M9", 304.780, 50.200], ["M9", 304.780, 53.200], ["M9", 304.780, 56.200], ["M9", 304.780, 59.200],
  ["M9", 310.180, 47.200], ["M9", 310.180, 50.200], ["M9", 310.180, 53.200], ["M9", 310.180, 56.200], ["M9", 310.180, 59.200],
  ["M9", 315.580, 47.200], ["M9", 315.580, 50.200], ["M9", 315.580, 53.200], ["M9", 315.580, 56.200], ["M9", 315.580, 59.200],
  ["M9", 304.780, 90.400], ["M9", 304.780, 93.400], ["M9", 304.780, 96.400], ["M9", 304.780, 99.400], ["M9", 304.780, 102.400],
  ["M9", 310.180, 90.400], ["M9", 310.180, 93.400], ["M9", 310.180, 96.400], ["M9", 310.180, 99.400], ["M9", 310.180, 102.400],
  ["M9", 315.580, 90.400], ["M9", 315.580, 93.400], ["M9", 315.580, 96.400], ["M9", 315.580, 99.400], ["M9", 315.580, 102.400],
  ["M9", 304.780, 133.600], ["M9", 304.780, 136.600], ["M9", 304.780, 139.600], ["M9", 304.780, 142.600], ["M9", 304.780, 145.600],
  ["M9", 310.180, 133.600], ["M9", 310.180, 136.600], ["M9", 310.180, 139.600], ["M9", 310.180, 142.600], ["M9", 310.180, 145.600],
  ["M9", 315.580, 133.600], ["M9", 315.580, 136.600], ["M9", 315.580, 139.600], ["M9", 315.580, 142.600], ["M9", 315.580, 145.600],
  ["M9", 304.780, 176.800], ["M9", 304.780, 179.800], ["M9", 304.780, 182.800], ["M9", 304.780, 185.800], ["M9", 304.780, 188.800],
  ["M9", 310.180, 176.800], ["M9", 310.180, 179.800], ["M9", 310.180, 182.800], ["M9", 310.180, 185.800], ["M9", 310.180, 188.800],
  ["M9", 315.580, 176.800], ["M9", 315.580, 179.800], ["M9", 315.580, 182.800], ["M9", 315.580, 185.800], ["M9", 315.580, 188.800],
  ["M9", 304.780, 220.000], ["M9", 304.780, 223.000], ["M9", 304.780, 226.000], ["M9", 304.780, 229.000], ["M9", 304.780, 232.000],
  ["M9", 310.180, 220.000], ["M9", 310.180, 223.000], ["M9", 310.180, 226.000], ["M9", 310.180, 229.000], ["M9", 310.180, 232.000],
  ["M9", 315.580, 220.000], ["M9", 315.580, 223.000], ["M9", 315.580, 226.000], ["M9", 315.580, 229.000], ["M9", 315.580, 232.000],
  ["M9", 347.980, 4.000], ["M9", 347.980, 7.000], ["M9", 347.980, 10.000], ["M9", 347.980, 13.000], ["M9", 347.980, 16.000],
  ["M9", 353.380, 4.000], ["M9", 353.380, 7.000], ["M9", 353.380, 10.000], ["M9", 353.380, 13.000], ["M9", 353.380, 16.000],
  ["M9", 358.780, 4.000], ["M9", 358.780, 7.000], ["M9", 358.780, 10.000], ["M9", 358.780, 13.000], ["M9", 358.780, 16.000],
  ["M9", 347.980, 47.200], ["M9", 347.980, 50.200], ["M9", 347.980, 53.200], ["M9", 347.980, 56.200], ["M9", 347.980, 59.200],
  ["M9", 353.380, 47.200], ["M9", 353.380, 50.200], ["M9", 353.380, 53.200], ["M9", 353.380, 56.200], ["M9", 353.380, 59.200],
  ["M9", 358.780, 47.200], ["M9", 358.780, 50.200], ["M9", 358.780, 53.200], ["M9", 358.780, 56.200], ["M9", 358.780, 59.200],
  ["M9", 347.980, 90.400], ["M9", 347.980, 93.400], ["M9", 347.980, 96.400], ["M9", 347.980, 99.400], ["M9", 347.980, 102.400],
  ["M9", 353.380, 90.400], ["M9", 353.380, 93.400], ["M9", 353.380, 96.400], ["M9", 353.380, 99.400], ["M9", 353.380, 102.400],
  ["M9", 358.780, 90.400], ["M9", 358.780, 93.400], ["M9", 358.780, 96.400], ["M9", 358.780, 99.400], ["M9", 358.780, 102.400],
  ["M9", 347.980, 133.600], ["M9", 347.980, 136.600], ["M9", 347.980, 139.600], ["M9", 347.980, 142.600], ["M9", 347.980, 145.600],
  ["M9", 353.380, 133.600], ["M9", 353.380, 136.600], ["M9", 353.380, 139.600], ["M9", 353.380, 142.600], ["M9", 353.380, 145.600],
  ["M9", 358.780, 133.600], ["M9", 358.780, 136.600], ["M9", 358.780, 139.600], ["M9", 358.780, 142.600], ["M9", 358.780, 145.600],
  ["M9", 347.980, 176.800], ["M9", 347.980, 179.800], ["M9", 347.980, 182.800], ["M9", 347.980, 185.800], ["M9", 347.980, 188.800],
  ["M9", 353.380, 176.800], ["M9", 353.380, 179.800], ["M9", 353.380, 182.800], ["M9", 353.380, 185.800], ["M9", 353.380, 188.800],
  ["M9", 358.780, 176.800], ["M9", 358.780, 179.800], ["M9", 358.780, 182.800], ["M9", 358.780, 185.800], ["M9", 358.780, 188.800],
  ["M9", 347.980, 220.000], ["M9", 347.980, 223.000], ["M9", 347.980, 226.000], ["M9", 347.980, 229.000], ["M9", 347.980, 232.000],
  ["M9", 353.380, 220.000], ["M9", 353.380, 223.000], ["M9", 353.380, 226.000], ["M9", 353.380, 229.000], ["M9", 353.380, 232.000],
  ["M9", 358.780, 220.000], ["M9", 358.780, 223.000], ["M9", 358.780, 226.000], ["M9", 358.780, 229.000], ["M9", 358.780, 232.000],
  ["M9", 369.580, 47.200], ["M9", 369.580, 50.200], ["M9", 369.580, 53.200], ["M9", 369.580, 56.200], ["M9", 369.580, 59.200],
  ["M9", 374.980, 47.200], ["M9", 374.980, 50.200], ["M9", 374.980, 53.200], ["M9", 374.980, 56.200], ["M9", 374.980, 59.200],
  ["M9", 369.580, 90.400], ["M9", 369.580, 93.400], ["M9", 369.580, 96.400], ["M9", 369.580, 99.400], ["M9", 369.580, 102.400],
  ["M9", 374.980, 90.400], ["M9", 374.980, 93.400], ["M9", 374.980, 96.400], ["M9", 374.980, 99.400], ["M9", 374.980, 102.400],
  ["M9", 369.580, 133.600], ["M9", 369.580, 136.600], ["M9", 369.580, 139.600], ["M9", 369.580, 142.600], ["M9", 369.580, 145.600],
  ["M9", 374.980, 133.600], ["M9", 374.980, 136.600], ["M9", 374.980, 139.600], ["M9", 374.980, 142.600], ["M9", 374.980, 145.600],
  ["M9", 369.580, 176.800], ["M9", 369.580, 179.800], ["M9", 369.580, 182.800], ["M9", 369.580, 185.800], ["M9", 369.580, 188.800],
  ["M9", 374.980, 176.800], ["M9", 374.980, 179.800], ["M9", 374.980, 182.800], ["M9", 374.980, 185.800], ["M9", 374.980, 188.800],
  ["M9", 369.580, 220.000], ["M9", 369.580, 223.000], ["M9", 369.580, 226.000], ["M9", 369.580, 229.000], ["M9", 369.580, 232.000],
  ["M9", 374.980, 220.000], ["M9", 374.980, 223.000], ["M9", 374.980, 226.000], ["M9", 374.980, 229.000], ["M9", 374.980, 232.000],
  ["M9", 391.180, 4.000], ["M9", 391.180, 7.000], ["M9", 391.180, 10.000], ["M9", 391.180, 13.000], ["M9", 391.180, 16.000],
  ["M9", 396.580, 4.000], ["M9", 396.580, 7.000], ["M9", 396.580, 10.000], ["M9", 396.580, 13.000], ["M9", 396.580, 16.000],
  ["M9", 401.980, 4.000], ["M9", 401.980, 7.000], ["M9", 401.980, 10.000], ["M9", 401.980, 13.000], ["M9", 401.980, 16.000],
  ["M9", 391.180, 47.200], ["M9", 391.180, 50.200], ["M9", 391.180, 53.200], ["M9", 391.180, 56.200], ["M9", 391.180, 59.200],
  ["M9", 396.580, 47.200], ["M9", 396.580, 50.200], ["M9", 396.580, 53.200], ["M9", 396.580, 56.200], ["M9", 396.580, 59.200],
  ["M9", 401.980, 47.200], ["M9", 401.980, 50.200], ["M9", 401.980, 53.200], ["M9", 401.980, 56.200], ["M9", 401.980, 59.200],
  ["M9", 391.180, 90.400], ["M9", 391.180, 93.400], ["M9", 391.180, 96.400], ["M9", 391.180, 99.400], ["M9", 391.180, 102.400],
  ["M9", 396.580, 90.400], ["M9", 396.580, 93.400], ["M9", 396.580, 96.400], ["M9", 396.580, 99.400], ["M9", 396.580, 102.400],
  ["M9", 401.980, 90.400], ["M9", 401.980, 93.400], ["M9", 401.980, 96.400], ["M9", 401.980, 99.400], ["M9", 401.980, 102.400],
  ["M9", 391.180, 133.600], ["M9", 391.180, 136.600], ["M9", 391.180, 139.600], ["M9", 391.180, 142.600], ["M9", 391.180, 145.600],
  ["M9", 396.580, 133.600], ["M9", 396.580, 136.600], ["M9", 396.580, 139.600], ["M9", 396.580, 142.600], ["M9", 396.580, 145.600],
  ["M9", 401.980, 133.600], ["M9", 401.980, 136.600], ["M9", 401.980, 139.600], ["M9", 401.980, 142.600], ["M9", 401.980, 145.600],
  ["M9", 391.180, 176.800], ["M9", 391.180, 179.800], ["M9", 391.180, 182.800], ["M9", 391.180, 185.800], ["M9", 391.180, 188.800],
  ["M9", 396.580, 176.800], ["M9", 396.580, 179.800], ["M9", 396.580, 182.800], ["M9", 396.580, 185.800], ["M9", 396.580, 188.800],
  ["M9", 401.980, 176.800], ["M9", 401.980, 179.800], ["M9", 401.980, 182.800], ["M9", 401.980, 185.800], ["M9", 401.980, 188.800],
  ["M9", 391.180, 220.000], ["M9", 391.180, 223.000], ["M9", 391.180, 226.000], ["M9", 391.180, 229.000], ["M9", 391.180, 232.000],
  ["M9", 396.580, 220.000], ["M9", 396.580, 223.000], ["M9", 396.580, 226.000], ["M9", 396.580, 229.000], ["M9", 396.580, 232.000],
  ["M9", 401.980, 220.000], ["M9", 401.980, 223.000], ["M9", 401.980, 226.000], ["M9", 401.980, 229.000], ["M9", 401.980, 232.000],
]
sources.VSS = [
  ["M9", 21.280, 25.600], ["M9", 21.280, 28.600], ["M9", 21.280, 31.600], ["M9", 21.280, 34.600], ["M9", 21.280, 37.600],
  ["M9", 26.680, 25.600], ["M9", 26.680, 28.600], ["M9", 26.680, 31.600], ["M9", 26.680, 34.600], ["M9", 26.680, 37.600],
  ["M9", 32.080, 25.600], ["M9", 32.080, 28.600], ["M9", 32.080, 31.600], ["M9", 32.080, 34.600], ["M9", 32.080, 37.600],
  ["M9", 21.280, 68.800], ["M9", 21.280, 71.800], ["M9", 21.280, 74.800], ["M9", 21.280, 77.800], ["M9", 21.280, 80.800],
  ["M9", 26.680, 68.800], ["M9", 26.680, 71.800], ["M9", 26.680, 74.800], ["M9", 26.680, 77.800], ["M9", 26.680, 80.800],
  ["M9", 32.080, 68.800], ["M9", 32.080, 71.800], ["M9", 32.080, 74.800], ["M9", 32.080, 77.800], ["M9", 32.080, 80.800],
  ["M9", 21.280, 112.000], ["M9", 21.280, 115.000], ["M9", 21.280, 118.000], ["M9", 21.280, 121.000], ["M9", 21.280, 124.000],
  ["M9", 26.680, 112.000], ["M9", 26.680, 115.000], ["M9", 26.680, 118.000], ["M9", 26.680, 121.000], ["M9", 26.680, 124.000],
  ["M9", 32.080, 112.000], ["M9", 32.080, 115.000], ["M9", 32.080, 118.000], ["M9", 32.080, 121.000], ["M9", 32.080, 124.000],
  ["M9", 21.280, 155.200], ["M9", 21.280, 158.200], ["M9", 21.280, 161.200], ["M9", 21.280, 164.200], ["M9", 21.280, 167.200],
  ["M9", 26.680, 155.200], ["M9", 26.680, 158.200], ["M9", 26.680, 161.200], ["M9", 26.680, 164.200], ["M9", 26.680, 167.200],
  ["M9", 32.080, 155.200], ["M9", 32.080, 158.200], ["M9", 32.080, 161.200], ["M9", 32.080, 164.200], ["M9", 32.080, 167.200],
  ["M9", 21.280, 198.400], ["M9", 21.280, 201.400], ["M9", 21.280, 204.400], ["M9", 21.280, 207.400], ["M9", 21.280, 210.400],
  ["M9", 26.680, 198.400], ["M9", 26.680, 201.400], ["M9", 26.680, 204.400], ["M9", 26.680, 207.400], ["M9", 26.680, 210.400],
  ["M9", 32.080, 198.400], ["M9", 32.080, 201.400], ["M9", 32.080, 204.400], ["M9", 32.080, 207.400], ["M9", 32.080, 210.400],
  ["M9", 21.280, 241.600], ["M9", 21.280, 244.600], ["M9", 21.280, 247.600], ["M9", 21.280, 250.600], ["M9", 21.280, 253.600],
  ["M9", 26.680, 241.600], ["M9", 26.680, 244.600], ["M9", 26.680, 247.600], ["M9", 26.680, 250.600], ["M9", 26.680, 253.600],
  ["M9", 32.080, 241.600], ["M9", 32.080, 244.600], ["M9", 32.080, 247.600], ["M9", 32.080, 250.600], ["M9", 32.080, 253.600],
  ["M9", 48.280, 25.600], ["M9", 48.280, 28.600], ["M9", 48.280, 31.600], ["M9", 48.280, 34.600], ["M9", 48.280, 37.600],
  ["M9", 53.680, 25.600], ["M9", 53.680, 28.600], ["M9", 53.680, 31.600], ["M9", 53.680, 34.600], ["M9", 53.680, 37.600],
  ["M9", 48.280, 68.800], ["M9", 48.280, 71.800], ["M9", 48.280, 74.800], ["M9", 48.280, 77.800], ["M9", 48.280, 80.800],
  ["M9", 53.680, 68.800], ["M9", 53.680, 71.800], ["M9", 53.680, 74.800], ["M9", 53.680, 77.800], ["M9", 53.680, 80.800],
  ["M9", 48.280, 112.000], ["M9", 48.280, 115.000], ["M9", 48.280, 118.000], ["M9", 48.280, 121.000], ["M9", 48.280, 124.000],
  ["M9", 53.680, 112.000], ["M9", 53.680, 115.000], ["M9", 53.680, 118.000], ["M9", 53.680, 121.000], ["M9", 53.680, 124.000],
  ["M9", 48.280, 155.200], ["M9", 48.280, 158.200], ["M9", 48.280, 161.200], ["M9", 48.280, 164.200], ["M9", 48.280, 167.200],
  ["M9", 53.680, 155.200], ["M9", 53.680, 158.200], ["M9", 53.680, 161.200], ["M9", 53.680, 164.200], ["M9", 53.680, 167.200],
  ["M9", 48.280, 198.400], ["M9", 48.280, 201.400], ["M9", 48.280, 204.400], ["M9", 48.280, 207.400], ["M9", 48.280, 210.400],
  ["M9", 53.680, 198.400], ["M9", 53.680, 201.400], ["M9", 53.680, 204.400], ["M9", 53.680, 207.400], ["M9", 53.680, 210.400],
  ["M9", 48.280, 241.600], ["M9", 48.280, 244.600], ["M9", 48.280, 247.600], ["M9", 48.280, 250.600], ["M9", 48.280, 253.600],
  ["M9", 53.680, 241.600], ["M9", 53.680, 244.600], ["M9", 53.680, 247.600], ["M9", 53.680, 250.600], ["M9", 53.680, 253.600],
  ["M9", 64.480, 25.600], ["M9", 64.480, 28.600], ["M9", 64.480, 31.600], ["M9", 64.480, 34.600], ["M9", 64.480, 37.600],
  ["M9", 69.880, 25.600], ["M9", 69.880, 28.600], ["M9", 69.880, 31.600], ["M9", 69.880, 34.600], ["M9", 69.880, 37.600],
  ["M9", 75.280, 25.600], ["M9", 75.280, 28.600], ["M9", 75.280, 31.600], ["M9", 75.280, 34.600], ["M9", 75.280, 37.600],
  ["M9", 64.480, 68.800], ["M9", 64.480, 71.800], ["M9", 64.480, 74.800], ["M9", 64.480, 77.800], ["M9", 64.480, 80.800],
  ["M9", 69.880, 68.800], ["M9", 69.880, 71.800], ["M9", 69.880, 74.800], ["M9", 69.880, 77.800], ["M9", 69.880, 80.800],
  ["M9", 75.280, 68.800], ["M9", 75.280, 71.800], ["M9", 75.280, 74.800], ["M9", 75.280, 77.800], ["M9", 75.280, 80.800],
  ["M9", 64.480, 112.000], ["M9", 64.480, 115.000], ["M9", 64.480, 118.000], ["M9", 64.480, 121.000], ["M9", 64.480, 124.000],
  ["M9", 69.880, 112.000], ["M9", 69.880, 115.000], ["M9", 69.880, 118.000], ["M9", 69.880, 121.000], ["M9", 69.880, 124.000],
  ["M9", 75.280, 112.000], ["M9", 75.280, 115.000], ["M9", 75.280, 118.000], ["M9", 75.280, 121.000], ["M9", 75.280, 124.000],
  ["M9", 64.480, 155.200], ["M9", 64.480, 158.200], ["M9", 64.480, 161.200], ["M9", 64.480, 164.200], ["M9", 64.480, 167.200],
  ["M9", 69.880, 155.200], ["M9", 69.880, 158.200], ["M9", 69.880, 161.200], ["M9", 69.880, 164.200], ["M9", 69.880, 167.200],
  ["M9", 75.280, 155.200], ["M9", 75.280, 158.200], ["M9", 75.280, 161.200], ["M9", 75.280, 164.200], ["M9", 75.280, 167.200],
  ["M9", 64.480, 198.400], ["M9", 64.480, 201.400], ["M9", 64.480, 204.400], ["M9", 64.480, 207.400], ["M9", 64.480, 210.400],
  ["M9", 69.880, 198.400], ["M9", 69.880, 201.400], ["M9", 69.880, 204.400], ["M9", 69.880, 207.400], ["M9", 69.880, 210.400],
  ["M9", 75.280, 198.400], ["M9", 75.280, 201.400], ["M9", 75.280, 204.400], ["M9", 75.280, 207.400], ["M9", 75.280, 210.400],
  ["M9", 64.480, 241.600], ["M9", 64.480, 244.600], ["M9", 64.480, 247.600], ["M9", 64.480, 250.600], ["M9", 64.480, 253.600],
  ["M9", 69.880, 241.600], ["M9", 69.880, 244.600], ["M9", 69.880, 247.600], ["M9", 69.880, 250.600], ["M9", 69.880, 253.600],
  ["M9", 75.280, 241.600], ["M9", 75.280, 244.600], ["M9", 75.280, 247.600], ["M9", 75.280, 250.600], ["M9", 75.280, 253.600],
  ["M9", 107.680, 25.600], ["M9", 107.680, 28.600], ["M9", 107.680, 31.600], ["M9", 107.680, 34.600], ["M9", 107.680, 37.600],
  ["M9", 113.080, 25.600], ["M9", 113.080, 28.600], ["M9", 113.080, 31.600], ["M9", 113.080, 34.600], ["M9", 113.080, 37.600],
  ["M9", 118.480, 25.600], ["M9", 118.480, 28.600], ["M9", 118.480, 31.600], ["M9", 118.480, 34.600], ["M9", 118.480, 37.600],
  ["M9", 107.680, 68.800], ["M9", 107.680, 71.800], ["M9", 107.680, 74.800], ["M9", 107.680, 77.800], ["M9", 107.680, 80.800],
  ["M9", 113.080, 68.800], ["M9", 113.080, 71.800], ["M9", 113.080, 74.800], ["M9", 113.080, 77.800], ["M9", 113.080, 80.800],
  ["M9", 118.480, 68.800], ["M9", 118.480, 71.800], ["M9", 118.480, 74.800], ["M9", 118.480, 77.800], ["M9", 118.480, 80.800],
  ["M9", 107.680, 112.000], ["M9", 107.680, 115.000], ["M9", 107.680, 118.000], ["M9", 107.680, 121.000], ["M9", 107.680, 124.000],
  ["M9", 113.080, 112.000], ["M9", 113.080, 115.000], ["M9", 113.080, 118.000], ["M9", 113.080, 121.000], ["M9", 113.080, 124.000],
  ["M9", 118.480, 112.000], ["M9", 118.480, 115.000], ["M9", 118.480, 118.000], ["M9", 118.480, 121.000], ["M9", 118.480, 124.000],
  ["M9", 107.680, 155.200], ["M9", 107.680, 158.200], ["M9", 107.680, 161.200], ["M9", 107.680, 164.200], ["M9", 107.680, 167.200],
  ["M9", 113.080, 155.200], ["M9", 113.080, 158.200], ["M9", 113.080, 161.200], ["M9", 113.080, 164.200], ["M9", 113.080, 167.200],
  ["M9", 118.480, 155.200], ["M9", 118.480, 158.200], ["M9", 118.480, 161.200], ["M9", 118.480, 164.200], ["M9", 118.480, 167.200],
  ["M9", 107.680, 198.400], ["M9", 107.680, 201.400], ["M9", 107.680, 204.400], ["M9", 107.680, 207.400], ["M9", 107.680, 210.400],
  ["M9", 113.080, 198.400], ["M9", 113.080, 201.400], ["M9", 113.080, 204.400], ["M9", 113.080, 207.400], ["M9", 113.080, 210.400],
  ["M9", 118.480, 198.400], ["M9", 118.480, 201.400], ["M9", 118.480, 204.400], ["M9", 118.480, 207.400], ["M9", 118.480, 210.400],
  ["M9", 107.680, 241.600], ["M9", 107.680, 244.600], ["M9", 107.680, 247.600], ["M9", 107.680, 250.600], ["M9", 107.680, 253.600],
  ["M9", 113.080, 241.600], ["M9", 113.080, 244.600], ["M9", 113.080, 247.600], ["M9", 113.080, 250.600], ["M9", 113.080, 253.600],
  ["M9", 118.480, 241.600], ["M9", 118.480, 244.600], ["M9", 118.480, 247.600], ["M9", 118.480, 250.600], ["M9", 118.480, 253.600],
  ["M9", 150.880, 25.600], ["M9", 150.880, 28.600], ["M9", 150.880, 31.600], ["M9", 150.880, 34.600], ["M9", 150.880, 37.600],
  ["M9", 156.280, 25.600], ["M9", 156.280, 28.600], ["M9", 156.280, 31.600], ["M9", 156.280, 34.600], ["M9", 156.280, 37.600],
  ["M9", 161.680, 25.600], ["M9", 161.680, 28.600], ["M9", 161.680, 31.600], ["M9", 161.680, 34.600], ["M9", 161.680, 37.600],
  ["M9", 150.880, 68.800], ["M9", 150.880, 71.800], ["M9", 150.880, 74.800], ["M9", 150.880, 77.800], ["M9", 150.880, 80.800],
  ["M9", 156.280, 68.800], ["M9", 156.280, 71.800], ["M9", 156.280, 74.800], ["M9", 156.280, 77.800], ["M9", 156.280, 80.800],
  ["M9", 161.680, 68.800], ["M9", 161.680, 71.800], ["M9", 161.680, 74.800], ["M9", 161.680, 77.800], ["M9", 161.680, 80.800],
  ["M9", 150.880, 112.000], ["M9", 150.880, 115.000], ["M9", 150.880, 118.000], ["M9", 150.880, 121.000], ["M9", 150.880, 124.000],
  ["M9", 156.280, 112.000], ["M9", 156.280, 115.000], ["M9", 156.280, 118.000], ["M9", 156.280, 121.000], ["M9", 156.280, 124.000],
  ["M9", 161.680, 112.000], ["M9", 161.680, 115.000], ["M9", 161.680, 118.000], ["M9", 161.680, 121.000], ["M9", 161.680, 124.000],
  ["M9", 150.880, 155.200], ["M9", 150.880, 158.200], ["M9", 150.880, 161.200], ["M9", 150.880, 164.200], ["M9", 150.880, 167.200],
  ["M9", 156.280, 155.200], ["M9", 156.280, 158.200], ["M9", 156.280, 161.200], ["M9", 156.280, 164.200], ["M9", 156.280, 167.200],
  ["M9", 161.680, 155.200], ["M9", 161.680, 158.200], ["M9", 161.680, 161.200], ["M9", 161.680, 164.200], ["M9", 161.680, 167.200],
  ["M9", 150.880, 198.400], ["M9", 150.880, 201.400], ["M9", 150.880, 204.400], ["M9", 150.880, 207.400], ["M9", 150.880, 210.400],
  ["M9", 156.280, 198.400], ["M9", 156.280, 201.400], ["M9", 156.280, 204.400], ["M9", 156.280, 207.400], ["M9", 156.280, 210.400],
  ["M9", 161.680, 198.400], ["M9", 161.680, 201.400], ["M9", 161.680, 204.400], ["M9", 161.680, 207.400], ["M9", 161.680, 210.400],
  ["M9", 150.880, 241.600], ["M9", 150.880, 244.600], ["M9", 150.880, 247.600], ["M9", 150.880, 250.600], ["M9", 150.880, 253.600],
  ["M9", 156.280, 241.600], ["M9", 156.280, 244.600], ["M9", 156.280, 247.600], ["M9", 156.280, 250.600], ["M9", 156.280, 253.600],
  ["M9", 161.680, 241.600], ["M9", 161.680, 244.600], ["M9", 161.680, 247.600], ["M9", 161.680, 250.600], ["M9", 161.680, 253.600],
  ["M9", 194.080, 25.600], ["M9", 194.080, 28.600], ["M9", 194.080, 31.600], ["M9", 194.080, 34.600], ["M9", 194.080, 37.600],
  ["M9", 199.480, 25.600], ["M9", 199.480, 28.600], ["M9", 199.480, 31.600], ["M9", 199.480, 34.600], ["M9", 199.480, 37.600],
  ["M9", 204.880, 25.600], ["M9", 204.880, 28.600], ["M9", 204.880, 31.600], ["M9", 204.880, 34.600], ["M9", 204.880, 37.600],
  ["M9", 194.080, 68.800], ["M9", 194.080, 71.800], ["M9", 194.080, 74.800], ["M9", 194.080, 77.800], ["M9", 194.080, 80.800],
  ["M9", 199.480, 68.800], ["M9", 199.480, 71.800], ["M9", 199.480, 74.800], ["M9", 199.480, 77.800], ["M9", 199.480, 80.800],
  ["M9", 204.880, 68.800], ["M9", 204.880, 71.800], ["M9", 204.880, 74.800], ["M9", 204.880, 77.800], ["M9", 204.880, 80.800],
  ["M9", 194.080, 112.000], ["M9", 194.080, 115.000], ["M9", 194.080, 118.000], ["M9", 194.080, 121.000], ["M9", 194.080, 124.000],
  ["M9", 199.480, 112.000], ["M9", 199.480, 115.000], ["M9", 199.480, 118.000], ["M9", 199.480, 121.000], ["M9", 199.480, 124.000],
  ["M9", 204.880, 112.000], ["M9", 204.880, 115.000], ["M9", 204.880, 118.000], ["M9", 204.880, 121.000], ["M9", 204.880, 124.000],
  ["M9", 194.080, 155.200], ["M9", 194.080, 158.200], ["M9", 194.080, 161.200], ["M9", 194.080, 164.200], ["M9", 194.080, 167.200],
  ["M9", 199.480, 155.200], ["M9", 199.480, 158.200], ["M9", 199.480, 161.200], ["M9", 199.480, 164.200], ["M9", 199.480, 167.200],
  ["M9", 204.880, 155.200], ["M9", 204.880, 158.200], ["M9", 204.880, 161.200], ["M9", 204.880, 164.200], ["M9", 204.880, 167.200],
  ["M9", 194.080, 198.400], ["M9", 194.080, 201.400], ["M9", 194.080, 204.400], ["M9", 194.080, 207.400], ["M9", 194.080, 210.400],
  ["M9", 199.480, 198.400], ["M9", 199.480, 201.400], ["M9", 199.480, 204.400], ["M9", 199.480, 207.400], ["M9", 199.480, 210.400],
  ["M9", 204.880, 198.400], ["M9", 204.880, 201.400], ["M9", 204.880, 204.400], ["M9", 204.880, 207.400], ["M9", 204.880, 210.400],
  ["M9", 194.080, 241.600], ["M9", 194.080, 244.600], ["M9", 194.080, 247.600], ["M9", 194.080, 250.600], ["M9", 194.080, 253.600],
  ["M9", 199.480, 241.600], ["M9", 199.480, 244.600], ["M9", 199.480, 247.600], ["M9", 199.480, 250.600], ["M9", 199.480, 253.600],
  ["M9", 204.880, 241.600], ["M9", 204.880, 244.600], ["M9", 204.880, 247.600], ["M9", 204.880, 250.600], ["M9", 204.880, 253.600],
  ["M9", 237.280, 25.600], ["M9", 237.280, 28.600], ["M9", 237.280, 31.600], ["M9", 237.280, 34.600], ["M9", 237.280, 37.600],
  ["M9", 242.680, 25.600], ["M9", 242.680, 28.600], ["M9", 242.680, 31.600], ["M9", 242.680, 34.600], ["M9", 242.680, 37.600],
  ["M9", 248.080, 25.600], ["M9", 248.080, 28.600], ["M9", 248.080, 31.600], ["M9", 248.080, 34.600], ["M9", 248.080, 37.600],
  ["M9", 237.280, 68.800], ["M9", 237.280, 71.800], ["M9", 237.280, 74.800], ["M9", 237.280, 77.800], ["M9", 237.280, 80.800],
  ["M9", 242.680, 68.800], ["M9", 242.680, 71.800], ["M9", 242.680, 74.800], ["M9", 242.680, 77.800], ["M9", 242.680, 80.800],
  ["M9", 248.080, 68.800], ["M9", 248.080, 71.800], ["M9", 248.080, 74.800], ["M9", 248.080, 77.800], ["M9", 248.080, 80.800],
  ["M9", 237.280, 112.000], ["M9", 237.280, 115.000], ["M9", 237.280, 118.000], ["M9", 237.280, 121.000], ["M9", 237.280, 124.000],
  ["M9", 242.680, 112.000], ["M9", 242.680, 115.000], ["M9", 242.680, 118.000], ["M9", 242.680, 121.000], ["M9", 242.680, 124.000],
  ["M9", 248.080, 112.000], ["M9", 248.080, 115.000], ["M9", 248.080, 118.000], ["M9", 248.080, 121.000], ["M9", 248.080, 124.000],
  ["M9", 237.280, 155.200], ["M9", 237.280, 158.200], ["M9", 237.280, 161.200], ["M9", 237.280, 164.200], ["M9", 237.280, 167.200],
  ["M9", 242.680, 155.200], ["M9", 242.680, 158.200], ["M9", 242.680, 161.200], ["M9", 242.680, 164.200], ["M9", 242.680, 167.200],
  ["M9", 248.080, 155.200], ["M9", 248.080, 158.200], ["M9", 248.080, 161.200], ["M9", 248.080, 164.200], ["M9", 248.080, 167.200],
  ["M9", 237.280, 198.400], ["M9", 237.280, 201.400], ["M9", 237.280, 204.400], ["M9", 237.280, 207.400], ["M9", 237.280, 210.400],
  ["M9", 242.680, 198.400], ["M9", 242.680, 201.400], ["M9", 242.680, 204.400], ["M9", 242.680, 207.400], ["M9", 242.680, 210.400],
  ["M9", 248.080, 198.400], ["M9", 248.080, 201.400], ["M9", 248.080, 204.400], ["M9", 248.080, 207.400], ["M9", 248.080, 210.400],
  ["M9", 237.280, 241.600], ["M9", 237.280, 244.600], ["M9", 237.280, 247.600], ["M9", 237.280, 250.600], ["M9", 237.280, 253.600],
  ["M9", 242.680, 241.600], ["M9", 242.680, 244.600], ["M9", 242.680, 247.600], ["M9", 242.680, 250.600], ["M9", 242.680, 253.600],
  ["M9", 248.080, 241.600], ["M9", 248.080, 244.600], ["M9", 248.080, 247.600], ["M9", 248.080, 250.600], ["M9", 248.080, 253.600],
  ["M9", 280.480, 25.600], ["M9", 280.480, 28.600], ["M9", 280.480, 31.600], ["M9", 280.480, 34.600], ["M9", 280.480, 37.600],
  ["M9", 285.880, 25.600], ["M9", 285.880, 28.600], ["M9", 285.880, 31.600], ["M9", 285.880, 34.600], ["M9", 285.880, 37.600],
  ["M9", 291.280, 25.600], ["M9", 291.280, 28.600], ["M9", 291.280, 31.600], ["M9", 291.280, 34.600], ["M9", 291.280, 37.600],
  ["M9", 280.480, 68.800], ["M9", 280.480, 71.800], ["M9", 280.480, 74.800], ["M9", 280.480, 77.800], ["M9", 280.480, 80.800],
  ["M9", 285.880, 68.800], ["M9", 285.880, 71.800], ["M9", 285.880, 74.800], ["M9", 285.880, 77.800], ["M9", 285.880, 80.800],
  ["M9", 291.280, 68.800], ["M9", 291.280, 71.800], ["M9", 291.280, 74.800], ["M9", 291.280, 77.800], ["M9", 291.280, 80.800],
  ["M9", 280.480, 112.000], ["M9", 280.480, 115.000], ["M9", 280.480, 118.000], ["M9", 280.480, 121.000], ["M9", 280.480, 124.000],
  ["M9", 285.880, 112.000], ["M9", 285.880, 115.000], ["M9", 285.880, 118.000], ["M9", 285.880, 121.000], ["M9", 285.880, 124.000],
  ["M9", 291.280, 112.000], ["M9", 291.280, 115.000], ["M9", 291.280, 118.000], ["M9", 291.280, 121.000], ["M9", 291.280, 124.000],
  ["M9", 280.480, 155.200], ["M9", 280.480, 158.200], ["M9", 280.480, 161.200], ["M9", 280.480, 164.200], ["M9", 280.480, 167.200],
  ["M9", 285.880, 155.200], ["M9", 285.880, 158.200], ["M9", 285.880, 161.200], ["M9", 285.880, 164.200], ["M9", 285.880, 167.200],
  ["M9", 291.280, 155.200], ["M9", 291.280, 158.200], ["M9", 291.280, 161.200], ["M9", 291.280, 164.200], ["M9", 291.280, 167.200],
  ["M9", 280.480, 198.400], ["M9", 280.480, 201.400], ["M9", 280.480, 204.400], ["M9", 280.480, 207.400], ["M9", 280.480, 210.400],
  ["M9", 285.880, 198.400], ["M9", 285.880, 201.400], ["M9", 285.880, 204.400], ["M9", 285.880, 207.400], ["M9", 285.880, 210.400],
  ["M9", 291.280, 198.400], ["M9", 291.280, 201.400], ["M9", 291.280, 204.400], ["M9", 291.280, 207.400], ["M9", 291.280, 210.400],
  ["M9", 280.480, 241.600], ["M9", 280.480, 244.600], ["M9", 280.480, 247.600], ["M9", 280.480, 250.600], ["M9", 280.480, 253.600],
  ["M9", 285.880, 241.600], ["M9", 285.880, 244.600], ["M9", 285.880, 247.600], ["M9", 285.880, 250.600], ["M9", 285.880, 253.600],
  ["M9", 291.280, 241.600], ["M9", 291.280, 244.600], ["M9", 291.280, 247.600], ["M9", 291.280, 250.600], ["M9", 291.280, 253.600],
  ["M9", 323.680, 25.600], ["M9", 323.680, 28.600], ["M9", 323.680, 31.600], ["M9", 323.680, 34.600], ["M9", 323.680, 37.600],
  ["M9", 329.080, 25.600], ["M9", 329.080, 28.600], ["M9", 329.080, 31.600], ["M9", 329.080, 34.600], ["M9", 329.080, 37.600],
  ["M9", 334.480, 25.600], ["M9", 334.480, 28.600], ["M9", 334.480, 31.600], ["M9", 334.480, 34.600], ["M9", 334.480, 37.600],
  ["M9", 323.680, 68.800], ["M9", 323.680, 71.800], ["M9", 323.680, 74.800], ["M9", 323.680, 77.800], ["M9", 323.680, 80.800],
  ["M9", 329.080, 68.800], ["M9", 329.080, 71.800], ["M9", 329.080, 74.800], ["M9", 329.080, 77.800], ["M9", 329.080, 80.800],
  ["M9", 334.480, 68.800], ["M9", 334.480, 71.800], ["M9", 334.480, 74.800], ["M9", 334.480, 77.800], ["M9", 334.480, 80.800],
  ["M9", 323.680, 112.000], ["M9", 323.680, 115.000], ["M9", 323.680, 118.000], ["M9", 323.680, 121.000], ["M9", 323.680, 124.000],
  ["M9", 329.080, 112.000], ["M9", 329.080, 115.000], ["M9", 329.080, 118.000], ["M9", 329.080, 121.000], ["M9", 329.080, 124.000],
  ["M9", 334.480, 112.000], ["M9", 334.480, 115.000], ["M9", 334.480, 118.000], ["M9", 334.480, 121.000], ["M9", 334.480, 124.000],
  ["M9", 323.680, 155.200], ["M9", 323.680, 158.200], ["M9", 323.680, 161.200], ["M9", 323.680, 164.200], ["M9", 323.680, 167.200],
  ["M9", 329.080, 155.200], ["M9", 329.080, 158.200], ["M9", 329.080, 161.200], ["M9", 329.080, 164.200], ["M9", 329.080, 167.200],
  ["M9", 334.480, 155.200], ["M9", 334.480, 158.200], ["M9", 334.480, 161.200], ["M9", 334.480, 164.200], ["M9", 334.480, 167.200],
  ["M9", 323.680, 198.400], ["M9", 323.680, 201.400], ["M9", 323.680, 204.400], ["M9", 323.680, 207.400], ["M9", 323.680, 210.400],
  ["M9", 329.080, 198.400], ["M9", 329.080, 201.400], ["M9", 329.080, 204.400], ["M9", 329.080, 207.400], ["M9", 329.080, 210.400],
  ["M9", 334.480, 198.400], ["M9", 334.480, 201.400], ["M9", 334.480, 204.400], ["M9", 334.480, 207.400], ["M9", 334.480, 210.400],
  ["M9", 323.680, 241.600], ["M9", 323.680, 244.600], ["M9", 323.680, 247.600], ["M9", 323.680, 250.600], ["M9", 323.680, 253.600],
  ["M9", 329.080, 241.600], ["M9", 329.080, 244.600], ["M9", 329.080, 247.600], ["M9", 329.080, 250.600], ["M9", 329.080, 253.600],
  ["M9", 334.480, 241.600], ["M9", 334.480, 244.600], ["M9", 334.480, 247.600], ["M9", 334.480, 250.600], ["M9", 334.480, 253.600],
  ["M9", 366.880, 25.600], ["M9", 366.880, 28.600], ["M9", 366.880, 31.600], ["M9", 366.880, 34.600], ["M9", 366.880, 37.600],
  ["M9", 372.280, 25.600], ["M9", 372.280, 28.600], ["M9", 372.280, 31.600], ["M9", 372.280, 34.600], ["M9", 372.280, 37.600],
  ["M9", 377.680, 25.600], ["M9", 377.680, 28.600], ["M9", 377.680, 31.600], ["M9", 377.680, 34.600], ["M9", 377.680, 37.600],
  ["M9", 366.880, 68.800], ["M9", 366.880, 71.800], ["M9", 366.880, 74.800], ["M9", 366.880, 77.800], ["M9", 366.880, 80.800],
  ["M9", 372.280, 68.800], ["M9", 372.280, 71.800], ["M9", 372.280, 74.800], ["M9", 372.280, 77.800], ["M9", 372.280, 80.800],
  ["M9", 377.680, 68.800], ["M9", 377.680, 71.800], ["M9", 377.680, 74.800], ["M9", 377.680, 77.800], ["M9", 377.680, 80.800],
  ["M9", 366.880, 112.000], ["M9", 366.880, 115.000], ["M9", 366.880, 118.000], ["M9", 366.880, 121.000], ["M9", 366.880, 124.000],
  ["M9", 372.280, 112.000], ["M9", 372.280, 115.000], ["M9", 372.280, 118.000], ["M9", 372.280, 121.000], ["M9", 372.280, 124.000],
  ["M9", 377.680, 112.000], ["M9", 377.680, 115.000], ["M9", 377.680, 118.000], ["M9", 377.680, 121.000], ["M9", 377.680, 124.000],
  ["M9", 366.880, 155.200], ["M9", 366.880, 158.200], ["M9", 366.880, 161.200], ["M9", 366.880, 164.200], ["M9", 366.880, 167.200],
  ["M9", 372.280, 155.200], ["M9", 372.280, 158.200], ["M9", 372.280, 161.200], ["M9", 372.280, 164.200], ["M9", 372.280, 167.200],
  ["M9", 377.680, 155.200], ["M9", 377.680, 158.200], ["M9", 377.680, 161.200], ["M9", 377.680, 164.200], ["M9", 377.680, 167.200],
  ["M9", 366.880, 198.400], ["M9", 366.880, 201.400], ["M9", 366.880, 204.400], ["M9", 366.880, 207.400], ["M9", 366.880, 210.400],
  ["M9", 372.280, 198.400], ["M9", 372.280, 201.400], ["M9", 372.280, 204.400], ["M9", 372.280, 207.400], ["M9", 372.280, 210.400],
  ["M9", 377.680, 198.400], ["M9", 377.680, 201.400], ["M9", 377.680, 204.400], ["M9", 377.680, 207.400], ["M9", 377.680, 210.400],
  ["M9", 366.880, 241.600], ["M9", 366.880, 244.600], ["M9", 366.880, 247.600], ["M9", 366.880, 250.600], ["M9", 366.880, 253.600],
  ["M9", 372.280, 241.600], ["M9", 372.280, 244.600], ["M9", 372.280, 247.600], ["M9", 372.280, 250.600], ["M9", 372.280, 253.600],
  ["M9", 377.680, 241.600], ["M9", 377.680, 244.600], ["M9", 377.680, 247.600], ["M9", 377.680, 250.600], ["M9", 377.680, 253.600],
  ["M9", 410.080, 25.600], ["M9", 410.080, 28.600], ["M9", 410.080, 31.600], ["M9", 410.080, 34.600], ["M9", 410.080, 37.600],
  ["M9", 415.480, 25.600], ["M9", 415.480, 28.600], ["M9", 415.480, 31.600], ["M9", 415.480, 34.600], ["M9", 415.480, 37.600],
  ["M9", 410.080, 68.800], ["M9", 410.080, 71.800], ["M9", 410.080, 74.800], ["M9", 410.080, 77.800], ["M9", 410.080, 80.800],
  ["M9", 415.480, 68.800], ["M9", 415.480, 71.800], ["M9", 415.480, 74.800], ["M9", 415.480, 77.800], ["M9", 415.480, 80.800],
  ["M9", 410.080, 112.000], ["M9", 410.080, 115.000], ["M9", 410.080, 118.000], ["M9", 410.080, 121.000], ["M9", 410.080, 124.000],
  ["M9", 415.480, 112.000], ["M9", 415.480, 115.000], ["M9", 415.480, 118.000], ["M9", 415.480, 121.000], ["M9", 415.480, 124.000],
  ["M9", 410.080, 155.200], ["M9", 410.080, 158.200], ["M9", 410.080, 161.200], ["M9", 410.080, 164.200], ["M9", 410.080, 167.200],
  ["M9", 415.480, 155.200], ["M9", 415.480, 158.200], ["M9", 415.480, 161.200], ["M9", 415.480, 164.200], ["M9", 415.480, 167.200],
  ["M9", 410.080, 198.400], ["M9", 410.080, 201.400], ["M9", 410.080, 204.400], ["M9", 410.080, 207.400], ["M9", 410.080, 210.400],
  ["M9", 415.480, 198.400], ["M9", 415.480, 201.400], ["M9", 415.480, 204.400], ["M9", 415.480, 207.400], ["M9", 415.480, 210.400],
  ["M9", 410.080, 241.600], ["M9", 410.080, 244.600], ["M9", 410.080, 247.600], ["M9", 410.080, 250.600], ["M9", 410.080, 253.600],
  ["M9", 415.480, 241.600], ["M9", 415.480, 244.600], ["M9", 415.480, 247.600], ["M9", 415.480, 250.600], ["M9", 415.480, 253.600],
]
