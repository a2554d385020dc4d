# Bump feed points of the top's checkerboard at 50 um pitch, for its IR analysis, written by
# flow/scripts/bump_sources.tcl from the top's floorplan (make -f flow/Makefile.inc top-bumps)
[power.sources]
VDD = [["M9", 8.000, 38.000], ["M9", 8.000, 39.000], ["M9", 8.000, 40.000], ["M9", 8.000, 41.000], ["M9", 8.000, 42.000], ["M9", 8.000, 43.000], ["M9", 8.000, 44.000], ["M9", 8.000, 45.000], ["M9", 8.000, 46.000], ["M9", 8.000, 47.000], ["M9", 8.000, 48.000], ["M9", 8.000, 49.000], ["M9", 8.000, 50.000], ["M9", 8.000, 51.000], ["M9", 8.000, 52.000], ["M9", 13.000, 38.000], ["M9", 13.000, 39.000], ["M9", 13.000, 40.000], ["M9", 13.000, 41.000], ["M9", 13.000, 42.000], ["M9", 13.000, 43.000], ["M9", 13.000, 44.000], ["M9", 13.000, 45.000], ["M9", 13.000, 46.000], ["M9", 13.000, 47.000], ["M9", 13.000, 48.000], ["M9", 13.000, 49.000], ["M9", 13.000, 50.000], ["M9", 13.000, 51.000], ["M9", 13.000, 52.000], ["M9", 18.000, 38.000], ["M9", 18.000, 39.000], ["M9", 18.000, 40.000], ["M9", 18.000, 41.000], ["M9", 18.000, 42.000], ["M9", 18.000, 43.000], ["M9", 18.000, 44.000], ["M9", 18.000, 45.000], ["M9", 18.000, 46.000], ["M9", 18.000, 47.000], ["M9", 18.000, 48.000], ["M9", 18.000, 49.000], ["M9", 18.000, 50.000], ["M9", 18.000, 51.000], ["M9", 18.000, 52.000], ["M9", 8.000, 138.000], ["M9", 8.000, 139.000], ["M9", 8.000, 140.000], ["M9", 8.000, 141.000], ["M9", 8.000, 142.000], ["M9", 8.000, 143.000], ["M9", 8.000, 144.000], ["M9", 8.000, 145.000], ["M9", 8.000, 146.000], ["M9", 8.000, 147.000], ["M9", 8.000, 148.000], ["M9", 8.000, 149.000], ["M9", 8.000, 150.000], ["M9", 8.000, 151.000], ["M9", 8.000, 152.000], ["M9", 13.000, 138.000], ["M9", 13.000, 139.000], ["M9", 13.000, 140.000], ["M9", 13.000, 141.000], ["M9", 13.000, 142.000], ["M9", 13.000, 143.000], ["M9", 13.000, 144.000], ["M9", 13.000, 145.000], ["M9", 13.000, 146.000], ["M9", 13.000, 147.000], ["M9", 13.000, 148.000], ["M9", 13.000, 149.000], ["M9", 13.000, 150.000], ["M9", 13.000, 151.000], ["M9", 13.000, 152.000], ["M9", 18.000, 138.000], ["M9", 18.000, 139.000], ["M9", 18.000, 140.000], ["M9", 18.000, 141.000], ["M9", 18.000, 142.000], ["M9", 18.000, 143.000], ["M9", 18.000, 144.000], ["M9", 18.000, 145.000], ["M9", 18.000, 146.000], ["M9", 18.000, 147.000], ["M9", 18.000, 148.000], ["M9", 18.000, 149.000], ["M9", 18.000, 150.000], ["M9", 18.000, 151.000], ["M9", 18.000, 152.000], ["M9", 58.000, 88.000], ["M9", 58.000, 89.000], ["M9", 58.000, 90.000], ["M9", 58.000, 91.000], ["M9", 58.000, 92.000], ["M9", 58.000, 93.000], ["M9", 58.000, 94.000], ["M9", 58.000, 95.000], ["M9", 58.000, 96.000], ["M9", 58.000, 97.000], ["M9", 58.000, 98.000], ["M9", 58.000, 99.000], ["M9", 58.000, 100.000], ["M9", 58.000, 101.000], ["M9", 58.000, 102.000], ["M9", 63.000, 88.000], ["M9", 63.000, 89.000], ["M9", 63.000, 90.000], ["M9", 63.000, 91.000], ["M9", 63.000, 92.000], ["M9", 63.000, 93.000], ["M9", 63.000, 94.000], ["M9", 63.000, 95.000], ["M9", 63.000, 96.000], ["M9", 63.000, 97.000], ["M9", 63.000, 98.000], ["M9", 63.000, 99.000], ["M9", 63.000, 100.000], ["M9", 63.000, 101.000], ["M9", 63.000, 102.000], ["M9", 68.000, 88.000], ["M9", 68.000, 89.000], ["M9", 68.000, 90.000], ["M9", 68.000, 91.000], ["M9", 68.000, 92.000], ["M9", 68.000, 93.000], ["M9", 68.000, 94.000], ["M9", 68.000, 95.000], ["M9", 68.000, 96.000], ["M9", 68.000, 97.000], ["M9", 68.000, 98.000], ["M9", 68.000, 99.000], ["M9", 68.000, 100.000], ["M9", 68.000, 101.000], ["M9", 68.000, 102.000], ["M9", 58.000, 188.000], ["M9", 58.000, 189.000], ["M9", 58.000, 190.000], ["M9", 58.000, 191.000], ["M9", 58.000, 192.000], ["M9", 58.000, 193.000], ["M9", 58.000, 194.000], ["M9", 58.000, 195.000], ["M9", 58.000, 196.000], ["M9", 58.000, 197.000], ["M9", 58.000, 198.000], ["M9", 58.000, 199.000], ["M9", 58.000, 200.000], ["M9", 58.000, 201.000], ["M9", 58.000, 202.000], ["M9", 63.000, 188.000], ["M9", 63.000, 189.000], ["M9", 63.000, 190.000], ["M9", 63.000, 191.000], ["M9", 63.000, 192.000], ["M9", 63.000, 193.000], ["M9", 63.000, 194.000], ["M9", 63.000, 195.000], ["M9", 63.000, 196.000], ["M9", 63.000, 197.000], ["M9", 63.000, 198.000], ["M9", 63.000, 199.000], ["M9", 63.000, 200.000], ["M9", 63.000, 201.000], ["M9", 63.000, 202.000], ["M9", 68.000, 188.000], ["M9", 68.000, 189.000], ["M9", 68.000, 190.000], ["M9", 68.000, 191.000], ["M9", 68.000, 192.000], ["M9", 68.000, 193.000], ["M9", 68.000, 194.000], ["M9", 68.000, 195.000], ["M9", 68.000, 196.000], ["M9", 68.000, 197.000], ["M9", 68.000, 198.000], ["M9", 68.000, 199.000], ["M9", 68.000, 200.000], ["M9", 68.000, 201.000], ["M9", 68.000, 202.000], ["M9", 108.000, 38.000], ["M9", 108.000, 39.000], ["M9", 108.000, 40.000], ["M9", 108.000, 41.000], ["M9", 108.000, 42.000], ["M9", 108.000, 43.000], ["M9", 108.000, 44.000], ["M9", 108.000, 45.000], ["M9", 108.000, 46.000], ["M9", 108.000, 47.000], ["M9", 108.000, 48.000], ["M9", 108.000, 49.000], ["M9", 108.000, 50.000], ["M9", 108.000, 51.000], ["M9", 108.000, 52.000], ["M9", 113.000, 38.000], ["M9", 113.000, 39.000], ["M9", 113.000, 40.000], ["M9", 113.000, 41.000], ["M9", 113.000, 42.000], ["M9", 113.000, 43.000], ["M9", 113.000, 44.000], ["M9", 113.000, 45.000], ["M9", 113.000, 46.000], ["M9", 113.000, 47.000], ["M9", 113.000, 48.000], ["M9", 113.000, 49.000], ["M9", 113.000, 50.000], ["M9", 113.000, 51.000], ["M9", 113.000, 52.000], ["M9", 118.000, 38.000], ["M9", 118.000, 39.000], ["M9", 118.000, 40.000], ["M9", 118.000, 41.000], ["M9", 118.000, 42.000], ["M9", 118.000, 43.000], ["M9", 118.000, 44.000], ["M9", 118.000, 45.000], ["M9", 118.000, 46.000], ["M9", 118.000, 47.000], ["M9", 118.000, 48.000], ["M9", 118.000, 49.000], ["M9", 118.000, 50.000], ["M9", 118.000, 51.000], ["M9", 118.000, 52.000], ["M9", 108.000, 138.000], ["M9", 108.000, 139.000], ["M9", 108.000, 140.000], ["M9", 108.000, 141.000], ["M9", 108.000, 142.000], ["M9", 108.000, 143.000], ["M9", 108.000, 144.000], ["M9", 108.000, 145.000], ["M9", 108.000, 146.000], ["M9", 108.000, 147.000], ["M9", 108.000, 148.000], ["M9", 108.000, 149.000], ["M9", 108.000, 150.000], ["M9", 108.000, 151.000], ["M9", 108.000, 152.000], ["M9", 113.000, 138.000], ["M9", 113.000, 139.000], ["M9", 113.000, 140.000], ["M9", 113.000, 141.000], ["M9", 113.000, 142.000], ["M9", 113.000, 143.000], ["M9", 113.000, 144.000], ["M9", 113.000, 145.000], ["M9", 113.000, 146.000], ["M9", 113.000, 147.000], ["M9", 113.000, 148.000], ["M9", 113.000, 149.000], ["M9", 113.000, 150.000], ["M9", 113.000, 151.000], ["M9", 113.000, 152.000], ["M9", 118.000, 138.000], ["M9", 118.000, 139.000], ["M9", 118.000, 140.000], ["M9", 118.000, 141.000], ["M9", 118.000, 142.000], ["M9", 118.000, 143.000], ["M9", 118.000, 144.000], ["M9", 118.000, 145.000], ["M9", 118.000, 146.000], ["M9", 118.000, 147.000], ["M9", 118.000, 148.000], ["M9", 118.000, 149.000], ["M9", 118.000, 150.000], ["M9", 118.000, 151.000], ["M9", 118.000, 152.000], ["M9", 158.000, 88.000], ["M9", 158.000, 89.000], ["M9", 158.000, 90.000], ["M9", 158.000, 91.000], ["M9", 158.000, 92.000], ["M9", 158.000, 93.000], ["M9", 158.000, 94.000], ["M9", 158.000, 95.000], ["M9", 158.000, 96.000], ["M9", 158.000, 97.000], ["M9", 158.000, 98.000], ["M9", 158.000, 99.000], ["M9", 158.000, 100.000], ["M9", 158.000, 101.000], ["M9", 158.000, 102.000], ["M9", 163.000, 88.000], ["M9", 163.000, 89.000], ["M9", 163.000, 90.000], ["M9", 163.000, 91.000], ["M9", 163.000, 92.000], ["M9", 163.000, 93.000], ["M9", 163.000, 94.000], ["M9", 163.000, 95.000], ["M9", 163.000, 96.000], ["M9", 163.000, 97.000], ["M9", 163.000, 98.000], ["M9", 163.000, 99.000], ["M9", 163.000, 100.000], ["M9", 163.000, 101.000], ["M9", 163.000, 102.000], ["M9", 168.000, 88.000], ["M9", 168.000, 89.000], ["M9", 168.000, 90.000], ["M9", 168.000, 91.000], ["M9", 168.000, 92.000], ["M9", 168.000, 93.000], ["M9", 168.000, 94.000], ["M9", 168.000, 95.000], ["M9", 168.000, 96.000], ["M9", 168.000, 97.000], ["M9", 168.000, 98.000], ["M9", 168.000, 99.000], ["M9", 168.000, 100.000], ["M9", 168.000, 101.000], ["M9", 168.000, 102.000], ["M9", 158.000, 188.000], ["M9", 158.000, 189.000], ["M9", 158.000, 190.000], ["M9", 158.000, 191.000], ["M9", 158.000, 192.000], ["M9", 158.000, 193.000], ["M9", 158.000, 194.000], ["M9", 158.000, 195.000], ["M9", 158.000, 196.000], ["M9", 158.000, 197.000], ["M9", 158.000, 198.000], ["M9", 158.000, 199.000], ["M9", 158.000, 200.000], ["M9", 158.000, 201.000], ["M9", 158.000, 202.000], ["M9", 163.000, 188.000], ["M9", 163.000, 189.000], ["M9", 163.000, 190.000], ["M9", 163.000, 191.000], ["M9", 163.000, 192.000], ["M9", 163.000, 193.000], ["M9", 163.000, 194.000], ["M9", 163.000, 195.000], ["M9", 163.000, 196.000], ["M9", 163.000, 197.000], ["M9", 163.000, 198.000], ["M9", 163.000, 199.000], ["M9", 163.000, 200.000], ["M9", 163.000, 201.000], ["M9", 163.000, 202.000], ["M9", 168.000, 188.000], ["M9", 168.000, 189.000], ["M9", 168.000, 190.000], ["M9", 168.000, 191.000], ["M9", 168.000, 192.000], ["M9", 168.000, 193.000], ["M9", 168.000, 194.000], ["M9", 168.000, 195.000], ["M9", 168.000, 196.000], ["M9", 168.000, 197.000], ["M9", 168.000, 198.000], ["M9", 168.000, 199.000], ["M9", 168.000, 200.000], ["M9", 168.000, 201.000], ["M9", 168.000, 202.000], ["M9", 208.000, 38.000], ["M9", 208.000, 39.000], ["M9", 208.000, 40.000], ["M9", 208.000, 41.000], ["M9", 208.000, 42.000], ["M9", 208.000, 43.000], ["M9", 208.000, 44.000], ["M9", 208.000, 45.000], ["M9", 208.000, 46.000], ["M9", 208.000, 47.000], ["M9", 208.000, 48.000], ["M9", 208.000, 49.000], ["M9", 208.000, 50.000], ["M9", 208.000, 51.000], ["M9", 208.000, 52.000], ["M9", 213.000, 38.000], ["M9", 213.000, 39.000], ["M9", 213.000, 40.000], ["M9", 213.000, 41.000], ["M9", 213.000, 42.000], ["M9", 213.000, 43.000], ["M9", 213.000, 44.000], ["M9", 213.000, 45.000], ["M9", 213.000, 46.000], ["M9", 213.000, 47.000], ["M9", 213.000, 48.000], ["M9", 213.000, 49.000], ["M9", 213.000, 50.000], ["M9", 213.000, 51.000], ["M9", 213.000, 52.000], ["M9", 218.000, 38.000], ["M9", 218.000, 39.000], ["M9", 218.000, 40.000], ["M9", 218.000, 41.000], ["M9", 218.000, 42.000], ["M9", 218.000, 43.000], ["M9", 218.000, 44.000], ["M9", 218.000, 45.000], ["M9", 218.000, 46.000], ["M9", 218.000, 47.000], ["M9", 218.000, 48.000], ["M9", 218.000, 49.000], ["M9", 218.000, 50.000], ["M9", 218.000, 51.000], ["M9", 218.000, 52.000], ["M9", 208.000, 138.000], ["M9", 208.000, 139.000], ["M9", 208.000, 140.000], ["M9", 208.000, 141.000], ["M9", 208.000, 142.000], ["M9", 208.000, 143.000], ["M9", 208.000, 144.000], ["M9", 208.000, 145.000], ["M9", 208.000, 146.000], ["M9", 208.000, 147.000], ["M9", 208.000, 148.000], ["M9", 208.000, 149.000], ["M9", 208.000, 150.000], ["M9", 208.000, 151.000], ["M9", 208.000, 152.000], ["M9", 213.000, 138.000], ["M9", 213.000, 139.000], ["M9", 213.000, 140.000], ["M9", 213.000, 141.000], ["M9", 213.000, 142.000], ["M9", 213.000, 143.000], ["M9", 213.000, 144.000], ["M9", 213.000, 145.000], ["M9", 213.000, 146.000], ["M9", 213.000, 147.000], ["M9", 213.000, 148.000], ["M9", 213.000, 149.000], ["M9", 213.000, 150.000], ["M9", 213.000, 151.000], ["M9", 213.000, 152.000], ["M9", 218.000, 138.000], ["M9", 218.000, 139.000], ["M9", 218.000, 140.000], ["M9", 218.000, 141.000], ["M9", 218.000, 142.000], ["M9", 218.000, 143.000], ["M9", 218.000, 144.000], ["M9", 218.000, 145.000], ["M9", 218.000, 146.000], ["M9", 218.000, 147.000], ["M9", 218.000, 148.000], ["M9", 218.000, 149.000], ["M9", 218.000, 150.000], ["M9", 218.000, 151.000], ["M9", 218.000, 152.000], ["M9", 258.000, 88.000], ["M9", 258.000, 89.000], ["M9", 258.000, 90.000], ["M9", 258.000, 91.000], ["M9", 258.000, 92.000], ["M9", 258.000, 93.000], ["M9", 258.000, 94.000], ["M9", 258.000, 95.000], ["M9", 258.000, 96.000], ["M9", 258.000, 97.000], ["M9", 258.000, 98.000], ["M9", 258.000, 99.000], ["M9", 258.000, 100.000], ["M9", 258.000, 101.000], ["M9", 258.000, 102.000], ["M9", 263.000, 88.000], ["M9", 263.000, 89.000], ["M9", 263.000, 90.000], ["M9", 263.000, 91.000], ["M9", 263.000, 92.000], ["M9", 263.000, 93.000], ["M9", 263.000, 94.000], ["M9", 263.000, 95.000], ["M9", 263.000, 96.000], ["M9", 263.000, 97.000], ["M9", 263.000, 98.000], ["M9", 263.000, 99.000], ["M9", 263.000, 100.000], ["M9", 263.000, 101.000], ["M9", 263.000, 102.000], ["M9", 268.000, 88.000], ["M9", 268.000, 89.000], ["M9", 268.000, 90.000], ["M9", 268.000, 91.000], ["M9", 268.000, 92.000], ["M9", 268.000, 93.000], ["M9", 268.000, 94.000], ["M9", 268.000, 95.000], ["M9", 268.000, 96.000], ["M9", 268.000, 97.000], ["M9", 268.000, 98.000], ["M9", 268.000, 99.000], ["M9", 268.000, 100.000], ["M9", 268.000, 101.000], ["M9", 268.000, 102.000], ["M9", 258.000, 188.000], ["M9", 258.000, 189.000], ["M9", 258.000, 190.000], ["M9", 258.000, 191.000], ["M9", 258.000, 192.000], ["M9", 258.000, 193.000], ["M9", 258.000, 194.000], ["M9", 258.000, 195.000], ["M9", 258.000, 196.000], ["M9", 258.000, 197.000], ["M9", 258.000, 198.000], ["M9", 258.000, 199.000], ["M9", 258.000, 200.000], ["M9", 258.000, 201.000], ["M9", 258.000, 202.000], ["M9", 263.000, 188.000], ["M9", 263.000, 189.000], ["M9", 263.000, 190.000], ["M9", 263.000, 191.000], ["M9", 263.000, 192.000], ["M9", 263.000, 193.000], ["M9", 263.000, 194.000], ["M9", 263.000, 195.000], ["M9", 263.000, 196.000], ["M9", 263.000, 197.000], ["M9", 263.000, 198.000], ["M9", 263.000, 199.000], ["M9", 263.000, 200.000], ["M9", 263.000, 201.000], ["M9", 263.000, 202.000], ["M9", 268.000, 188.000], ["M9", 268.000, 189.000], ["M9", 268.000, 190.000], ["M9", 268.000, 191.000], ["M9", 268.000, 192.000], ["M9", 268.000, 193.000], ["M9", 268.000, 194.000], ["M9", 268.000, 195.000], ["M9", 268.000, 196.000], ["M9", 268.000, 197.000], ["M9", 268.000, 198.000], ["M9", 268.000, 199.000], ["M9", 268.000, 200.000], ["M9", 268.000, 201.000], ["M9", 268.000, 202.000], ["M9", 308.000, 38.000], ["M9", 308.000, 39.000], ["M9", 308.000, 40.000], ["M9", 308.000, 41.000], ["M9", 308.000, 42.000], ["M9", 308.000, 43.000], ["M9", 308.000, 44.000], ["M9", 308.000, 45.000], ["M9", 308.000, 46.000], ["M9", 308.000, 47.000], ["M9", 308.000, 48.000], ["M9", 308.000, 49.000], ["M9", 308.000, 50.000], ["M9", 308.000, 51.000], ["M9", 308.000, 52.000], ["M9", 313.000, 38.000], ["M9", 313.000, 39.000], ["M9", 313.000, 40.000], ["M9", 313.000, 41.000], ["M9", 313.000, 42.000], ["M9", 313.000, 43.000], ["M9", 313.000, 44.000], ["M9", 313.000, 45.000], ["M9", 313.000, 46.000], ["M9", 313.000, 47.000], ["M9", 313.000, 48.000], ["M9", 313.000, 49.000], ["M9", 313.000, 50.000], ["M9", 313.000, 51.000], ["M9", 313.000, 52.000], ["M9", 318.000, 38.000], ["M9", 318.000, 39.000], ["M9", 318.000, 40.000], ["M9", 318.000, 41.000], ["M9", 318.000, 42.000], ["M9", 318.000, 43.000], ["M9", 318.000, 44.000], ["M9", 318.000, 45.000], ["M9", 318.000, 46.000], ["M9", 318.000, 47.000], ["M9", 318.000, 48.000], ["M9", 318.000, 49.000], ["M9", 318.000, 50.000], ["M9", 318.000, 51.000], ["M9", 318.000, 52.000], ["M9", 308.000, 138.000], ["M9", 308.000, 139.000], ["M9", 308.000, 140.000], ["M9", 308.000, 141.000], ["M9", 308.000, 142.000], ["M9", 308.000, 143.000], ["M9", 308.000, 144.000], ["M9", 308.000, 145.000], ["M9", 308.000, 146.000], ["M9", 308.000, 147.000], ["M9", 308.000, 148.000], ["M9", 308.000, 149.000], ["M9", 308.000, 150.000], ["M9", 308.000, 151.000], ["M9", 308.000, 152.000], ["M9", 313.000, 138.000], ["M9", 313.000, 139.000], ["M9", 313.000, 140.000], ["M9", 313.000, 141.000], ["M9", 313.000, 142.000], ["M9", 313.000, 143.000], ["M9", 313.000, 144.000], ["M9", 313.000, 145.000], ["M9", 313.000, 146.000], ["M9", 313.000, 147.000], ["M9", 313.000, 148.000], ["M9", 313.000, 149.000], ["M9", 313.000, 150.000], ["M9", 313.000, 151.000], ["M9", 313.000, 152.000], ["M9", 318.000, 138.000], ["M9", 318.000, 139.000], ["M9", 318.000, 140.000], ["M9", 318.000, 141.000], ["M9", 318.000, 142.000], ["M9", 318.000, 143.000], ["M9", 318.000, 144.000], ["M9", 318.000, 145.000], ["M9", 318.000, 146.000], ["M9", 318.000, 147.000], ["M9", 318.000, 148.000], ["M9", 318.000, 149.000], ["M9", 318.000, 150.000], ["M9", 318.000, 151.000], ["M9", 318.000, 152.000], ["M9", 358.000, 88.000], ["M9", 358.000, 89.000], ["M9", 358.000, 90.000], ["M9", 358.000, 91.000], ["M9", 358.000, 92.000], ["M9", 358.000, 93.000], ["M9", 358.000, 94.000], ["M9", 358.000, 95.000], ["M9", 358.000, 96.000], ["M9", 358.000, 97.000], ["M9", 358.000, 98.000], ["M9", 358.000, 99.000], ["M9", 358.000, 100.000], ["M9", 358.000, 101.000], ["M9", 358.000, 102.000], ["M9", 363.000, 88.000], ["M9", 363.000, 89.000], ["M9", 363.000, 90.000], ["M9", 363.000, 91.000], ["M9", 363.000, 92.000], ["M9", 363.000, 93.000], ["M9", 363.000, 94.000], ["M9", 363.000, 95.000], ["M9", 363.000, 96.000], ["M9", 363.000, 97.000], ["M9", 363.000, 98.000], ["M9", 363.000, 99.000], ["M9", 363.000, 100.000], ["M9", 363.000, 101.000], ["M9", 363.000, 102.000], ["M9", 368.000, 88.000], ["M9", 368.000, 89.000], ["M9", 368.000, 90.000], ["M9", 368.000, 91.000], ["M9", 368.000, 92.000], ["M9", 368.000, 93.000], ["M9", 368.000, 94.000], ["M9", 368.000, 95.000], ["M9", 368.000, 96.000], ["M9", 368.000, 97.000], ["M9", 368.000, 98.000], ["M9", 368.000, 99.000], ["M9", 368.000, 100.000], ["M9", 368.000, 101.000], ["M9", 368.000, 102.000], ["M9", 358.000, 188.000], ["M9", 358.000, 189.000], ["M9", 358.000, 190.000], ["M9", 358.000, 191.000], ["M9", 358.000, 192.000], ["M9", 358.000, 193.000], ["M9", 358.000, 194.000], ["M9", 358.000, 195.000], ["M9", 358.000, 196.000], ["M9", 358.000, 197.000], ["M9", 358.000, 198.000], ["M9", 358.000, 199.000], ["M9", 358.000, 200.000], ["M9", 358.000, 201.000], ["M9", 358.000, 202.000], ["M9", 363.000, 188.000], ["M9", 363.000, 189.000], ["M9", 363.000, 190.000], ["M9", 363.000, 191.000], ["M9", 363.000, 192.000], ["M9", 363.000, 193.000], ["M9", 363.000, 194.000], ["M9", 363.000, 195.000], ["M9", 363.000, 196.000], ["M9", 363.000, 197.000], ["M9", 363.000, 198.000], ["M9", 363.000, 199.000], ["M9", 363.000, 200.000], ["M9", 363.000, 201.000], ["M9", 363.000, 202.000], ["M9", 368.000, 188.000], ["M9", 368.000, 189.000], ["M9", 368.000, 190.000], ["M9", 368.000, 191.000], ["M9", 368.000, 192.000], ["M9", 368.000, 193.000], ["M9", 368.000, 194.000], ["M9", 368.000, 195.000], ["M9", 368.000, 196.000], ["M9", 368.000, 197.000], ["M9", 368.000, 198.000], ["M9", 368.000, 199.000], ["M9", 368.000, 200.000], ["M9", 368.000, 201.000], ["M9", 368.000, 202.000]]
VSS = [["M9", 5.500, 88.000], ["M9", 5.500, 89.000], ["M9", 5.500, 90.000], ["M9", 5.500, 91.000], ["M9", 5.500, 92.000], ["M9", 5.500, 93.000], ["M9", 5.500, 94.000], ["M9", 5.500, 95.000], ["M9", 5.500, 96.000], ["M9", 5.500, 97.000], ["M9", 5.500, 98.000], ["M9", 5.500, 99.000], ["M9", 5.500, 100.000], ["M9", 5.500, 101.000], ["M9", 5.500, 102.000], ["M9", 10.500, 88.000], ["M9", 10.500, 89.000], ["M9", 10.500, 90.000], ["M9", 10.500, 91.000], ["M9", 10.500, 92.000], ["M9", 10.500, 93.000], ["M9", 10.500, 94.000], ["M9", 10.500, 95.000], ["M9", 10.500, 96.000], ["M9", 10.500, 97.000], ["M9", 10.500, 98.000], ["M9", 10.500, 99.000], ["M9", 10.500, 100.000], ["M9", 10.500, 101.000], ["M9", 10.500, 102.000], ["M9", 15.500, 88.000], ["M9", 15.500, 89.000], ["M9", 15.500, 90.000], ["M9", 15.500, 91.000], ["M9", 15.500, 92.000], ["M9", 15.500, 93.000], ["M9", 15.500, 94.000], ["M9", 15.500, 95.000], ["M9", 15.500, 96.000], ["M9", 15.500, 97.000], ["M9", 15.500, 98.000], ["M9", 15.500, 99.000], ["M9", 15.500, 100.000], ["M9", 15.500, 101.000], ["M9", 15.500, 102.000], ["M9", 5.500, 188.000], ["M9", 5.500, 189.000], ["M9", 5.500, 190.000], ["M9", 5.500, 191.000], ["M9", 5.500, 192.000], ["M9", 5.500, 193.000], ["M9", 5.500, 194.000], ["M9", 5.500, 195.000], ["M9", 5.500, 196.000], ["M9", 5.500, 197.000], ["M9", 5.500, 198.000], ["M9", 5.500, 199.000], ["M9", 5.500, 200.000], ["M9", 5.500, 201.000], ["M9", 5.500, 202.000], ["M9", 10.500, 188.000], ["M9", 10.500, 189.000], ["M9", 10.500, 190.000], ["M9", 10.500, 191.000], ["M9", 10.500, 192.000], ["M9", 10.500, 193.000], ["M9", 10.500, 194.000], ["M9", 10.500, 195.000], ["M9", 10.500, 196.000], ["M9", 10.500, 197.000], ["M9", 10.500, 198.000], ["M9", 10.500, 199.000], ["M9", 10.500, 200.000], ["M9", 10.500, 201.000], ["M9", 10.500, 202.000], ["M9", 15.500, 188.000], ["M9", 15.500, 189.000], ["M9", 15.500, 190.000], ["M9", 15.500, 191.000], ["M9", 15.500, 192.000], ["M9", 15.500, 193.000], ["M9", 15.500, 194.000], ["M9", 15.500, 195.000], ["M9", 15.500, 196.000], ["M9", 15.500, 197.000], ["M9", 15.500, 198.000], ["M9", 15.500, 199.000], ["M9", 15.500, 200.000], ["M9", 15.500, 201.000], ["M9", 15.500, 202.000], ["M9", 55.500, 38.000], ["M9", 55.500, 39.000], ["M9", 55.500, 40.000], ["M9", 55.500, 41.000], ["M9", 55.500, 42.000], ["M9", 55.500, 43.000], ["M9", 55.500, 44.000], ["M9", 55.500, 45.000], ["M9", 55.500, 46.000], ["M9", 55.500, 47.000], ["M9", 55.500, 48.000], ["M9", 55.500, 49.000], ["M9", 55.500, 50.000], ["M9", 55.500, 51.000], ["M9", 55.500, 52.000], ["M9", 60.500, 38.000], ["M9", 60.500, 39.000], ["M9", 60.500, 40.000], ["M9", 60.500, 41.000], ["M9", 60.500, 42.000], ["M9", 60.500, 43.000], ["M9", 60.500, 44.000], ["M9", 60.500, 45.000], ["M9", 60.500, 46.000], ["M9", 60.500, 47.000], ["M9", 60.500, 48.000], ["M9", 60.500, 49.000], ["M9", 60.500, 50.000], ["M9", 60.500, 51.000], ["M9", 60.500, 52.000], ["M9", 65.500, 38.000], ["M9", 65.500, 39.000], ["M9", 65.500, 40.000], ["M9", 65.500, 41.000], ["M9", 65.500, 42.000], ["M9", 65.500, 43.000], ["M9", 65.500, 44.000], ["M9", 65.500, 45.000], ["M9", 65.500, 46.000], ["M9", 65.500, 47.000], ["M9", 65.500, 48.000], ["M9", 65.500, 49.000], ["M9", 65.500, 50.000], ["M9", 65.500, 51.000], ["M9", 65.500, 52.000], ["M9", 55.500, 138.000], ["M9", 55.500, 139.000], ["M9", 55.500, 140.000], ["M9", 55.500, 141.000], ["M9", 55.500, 142.000], ["M9", 55.500, 143.000], ["M9", 55.500, 144.000], ["M9", 55.500, 145.000], ["M9", 55.500, 146.000], ["M9", 55.500, 147.000], ["M9", 55.500, 148.000], ["M9", 55.500, 149.000], ["M9", 55.500, 150.000], ["M9", 55.500, 151.000], ["M9", 55.500, 152.000], ["M9", 60.500, 138.000], ["M9", 60.500, 139.000], ["M9", 60.500, 140.000], ["M9", 60.500, 141.000], ["M9", 60.500, 142.000], ["M9", 60.500, 143.000], ["M9", 60.500, 144.000], ["M9", 60.500, 145.000], ["M9", 60.500, 146.000], ["M9", 60.500, 147.000], ["M9", 60.500, 148.000], ["M9", 60.500, 149.000], ["M9", 60.500, 150.000], ["M9", 60.500, 151.000], ["M9", 60.500, 152.000], ["M9", 65.500, 138.000], ["M9", 65.500, 139.000], ["M9", 65.500, 140.000], ["M9", 65.500, 141.000], ["M9", 65.500, 142.000], ["M9", 65.500, 143.000], ["M9", 65.500, 144.000], ["M9", 65.500, 145.000], ["M9", 65.500, 146.000], ["M9", 65.500, 147.000], ["M9", 65.500, 148.000], ["M9", 65.500, 149.000], ["M9", 65.500, 150.000], ["M9", 65.500, 151.000], ["M9", 65.500, 152.000], ["M9", 105.500, 88.000], ["M9", 105.500, 89.000], ["M9", 105.500, 90.000], ["M9", 105.500, 91.000], ["M9", 105.500, 92.000], ["M9", 105.500, 93.000], ["M9", 105.500, 94.000], ["M9", 105.500, 95.000], ["M9", 105.500, 96.000], ["M9", 105.500, 97.000], ["M9", 105.500, 98.000], ["M9", 105.500, 99.000], ["M9", 105.500, 100.000], ["M9", 105.500, 101.000], ["M9", 105.500, 102.000], ["M9", 110.500, 88.000], ["M9", 110.500, 89.000], ["M9", 110.500, 90.000], ["M9", 110.500, 91.000], ["M9", 110.500, 92.000], ["M9", 110.500, 93.000], ["M9", 110.500, 94.000], ["M9", 110.500, 95.000], ["M9", 110.500, 96.000], ["M9", 110.500, 97.000], ["M9", 110.500, 98.000], ["M9", 110.500, 99.000], ["M9", 110.500, 100.000], ["M9", 110.500, 101.000], ["M9", 110.500, 102.000], ["M9", 115.500, 88.000], ["M9", 115.500, 89.000], ["M9", 115.500, 90.000], ["M9", 115.500, 91.000], ["M9", 115.500, 92.000], ["M9", 115.500, 93.000], ["M9", 115.500, 94.000], ["M9", 115.500, 95.000], ["M9", 115.500, 96.000], ["M9", 115.500, 97.000], ["M9", 115.500, 98.000], ["M9", 115.500, 99.000], ["M9", 115.500, 100.000], ["M9", 115.500, 101.000], ["M9", 115.500, 102.000], ["M9", 105.500, 188.000], ["M9", 105.500, 189.000], ["M9", 105.500, 190.000], ["M9", 105.500, 191.000], ["M9", 105.500, 192.000], ["M9", 105.500, 193.000], ["M9", 105.500, 194.000], ["M9", 105.500, 195.000], ["M9", 105.500, 196.000], ["M9", 105.500, 197.000], ["M9", 105.500, 198.000], ["M9", 105.500, 199.000], ["M9", 105.500, 200.000], ["M9", 105.500, 201.000], ["M9", 105.500, 202.000], ["M9", 110.500, 188.000], ["M9", 110.500, 189.000], ["M9", 110.500, 190.000], ["M9", 110.500, 191.000], ["M9", 110.500, 192.000], ["M9", 110.500, 193.000], ["M9", 110.500, 194.000], ["M9", 110.500, 195.000], ["M9", 110.500, 196.000], ["M9", 110.500, 197.000], ["M9", 110.500, 198.000], ["M9", 110.500, 199.000], ["M9", 110.500, 200.000], ["M9", 110.500, 201.000], ["M9", 110.500, 202.000], ["M9", 115.500, 188.000], ["M9", 115.500, 189.000], ["M9", 115.500, 190.000], ["M9", 115.500, 191.000], ["M9", 115.500, 192.000], ["M9", 115.500, 193.000], ["M9", 115.500, 194.000], ["M9", 115.500, 195.000], ["M9", 115.500, 196.000], ["M9", 115.500, 197.000], ["M9", 115.500, 198.000], ["M9", 115.500, 199.000], ["M9", 115.500, 200.000], ["M9", 115.500, 201.000], ["M9", 115.500, 202.000], ["M9", 155.500, 38.000], ["M9", 155.500, 39.000], ["M9", 155.500, 40.000], ["M9", 155.500, 41.000], ["M9", 155.500, 42.000], ["M9", 155.500, 43.000], ["M9", 155.500, 44.000], ["M9", 155.500, 45.000], ["M9", 155.500, 46.000], ["M9", 155.500, 47.000], ["M9", 155.500, 48.000], ["M9", 155.500, 49.000], ["M9", 155.500, 50.000], ["M9", 155.500, 51.000], ["M9", 155.500, 52.000], ["M9", 160.500, 38.000], ["M9", 160.500, 39.000], ["M9", 160.500, 40.000], ["M9", 160.500, 41.000], ["M9", 160.500, 42.000], ["M9", 160.500, 43.000], ["M9", 160.500, 44.000], ["M9", 160.500, 45.000], ["M9", 160.500, 46.000], ["M9", 160.500, 47.000], ["M9", 160.500, 48.000], ["M9", 160.500, 49.000], ["M9", 160.500, 50.000], ["M9", 160.500, 51.000], ["M9", 160.500, 52.000], ["M9", 165.500, 38.000], ["M9", 165.500, 39.000], ["M9", 165.500, 40.000], ["M9", 165.500, 41.000], ["M9", 165.500, 42.000], ["M9", 165.500, 43.000], ["M9", 165.500, 44.000], ["M9", 165.500, 45.000], ["M9", 165.500, 46.000], ["M9", 165.500, 47.000], ["M9", 165.500, 48.000], ["M9", 165.500, 49.000], ["M9", 165.500, 50.000], ["M9", 165.500, 51.000], ["M9", 165.500, 52.000], ["M9", 155.500, 138.000], ["M9", 155.500, 139.000], ["M9", 155.500, 140.000], ["M9", 155.500, 141.000], ["M9", 155.500, 142.000], ["M9", 155.500, 143.000], ["M9", 155.500, 144.000], ["M9", 155.500, 145.000], ["M9", 155.500, 146.000], ["M9", 155.500, 147.000], ["M9", 155.500, 148.000], ["M9", 155.500, 149.000], ["M9", 155.500, 150.000], ["M9", 155.500, 151.000], ["M9", 155.500, 152.000], ["M9", 160.500, 138.000], ["M9", 160.500, 139.000], ["M9", 160.500, 140.000], ["M9", 160.500, 141.000], ["M9", 160.500, 142.000], ["M9", 160.500, 143.000], ["M9", 160.500, 144.000], ["M9", 160.500, 145.000], ["M9", 160.500, 146.000], ["M9", 160.500, 147.000], ["M9", 160.500, 148.000], ["M9", 160.500, 149.000], ["M9", 160.500, 150.000], ["M9", 160.500, 151.000], ["M9", 160.500, 152.000], ["M9", 165.500, 138.000], ["M9", 165.500, 139.000], ["M9", 165.500, 140.000], ["M9", 165.500, 141.000], ["M9", 165.500, 142.000], ["M9", 165.500, 143.000], ["M9", 165.500, 144.000], ["M9", 165.500, 145.000], ["M9", 165.500, 146.000], ["M9", 165.500, 147.000], ["M9", 165.500, 148.000], ["M9", 165.500, 149.000], ["M9", 165.500, 150.000], ["M9", 165.500, 151.000], ["M9", 165.500, 152.000], ["M9", 205.500, 88.000], ["M9", 205.500, 89.000], ["M9", 205.500, 90.000], ["M9", 205.500, 91.000], ["M9", 205.500, 92.000], ["M9", 205.500, 93.000], ["M9", 205.500, 94.000], ["M9", 205.500, 95.000], ["M9", 205.500, 96.000], ["M9", 205.500, 97.000], ["M9", 205.500, 98.000], ["M9", 205.500, 99.000], ["M9", 205.500, 100.000], ["M9", 205.500, 101.000], ["M9", 205.500, 102.000], ["M9", 210.500, 88.000], ["M9", 210.500, 89.000], ["M9", 210.500, 90.000], ["M9", 210.500, 91.000], ["M9", 210.500, 92.000], ["M9", 210.500, 93.000], ["M9", 210.500, 94.000], ["M9", 210.500, 95.000], ["M9", 210.500, 96.000], ["M9", 210.500, 97.000], ["M9", 210.500, 98.000], ["M9", 210.500, 99.000], ["M9", 210.500, 100.000], ["M9", 210.500, 101.000], ["M9", 210.500, 102.000], ["M9", 215.500, 88.000], ["M9", 215.500, 89.000], ["M9", 215.500, 90.000], ["M9", 215.500, 91.000], ["M9", 215.500, 92.000], ["M9", 215.500, 93.000], ["M9", 215.500, 94.000], ["M9", 215.500, 95.000], ["M9", 215.500, 96.000], ["M9", 215.500, 97.000], ["M9", 215.500, 98.000], ["M9", 215.500, 99.000], ["M9", 215.500, 100.000], ["M9", 215.500, 101.000], ["M9", 215.500, 102.000], ["M9", 205.500, 188.000], ["M9", 205.500, 189.000], ["M9", 205.500, 190.000], ["M9", 205.500, 191.000], ["M9", 205.500, 192.000], ["M9", 205.500, 193.000], ["M9", 205.500, 194.000], ["M9", 205.500, 195.000], ["M9", 205.500, 196.000], ["M9", 205.500, 197.000], ["M9", 205.500, 198.000], ["M9", 205.500, 199.000], ["M9", 205.500, 200.000], ["M9", 205.500, 201.000], ["M9", 205.500, 202.000], ["M9", 210.500, 188.000], ["M9", 210.500, 189.000], ["M9", 210.500, 190.000], ["M9", 210.500, 191.000], ["M9", 210.500, 192.000], ["M9", 210.500, 193.000], ["M9", 210.500, 194.000], ["M9", 210.500, 195.000], ["M9", 210.500, 196.000], ["M9", 210.500, 197.000], ["M9", 210.500, 198.000], ["M9", 210.500, 199.000], ["M9", 210.500, 200.000], ["M9", 210.500, 201.000], ["M9", 210.500, 202.000], ["M9", 215.500, 188.000], ["M9", 215.500, 189.000], ["M9", 215.500, 190.000], ["M9", 215.500, 191.000], ["M9", 215.500, 192.000], ["M9", 215.500, 193.000], ["M9", 215.500, 194.000], ["M9", 215.500, 195.000], ["M9", 215.500, 196.000], ["M9", 215.500, 197.000], ["M9", 215.500, 198.000], ["M9", 215.500, 199.000], ["M9", 215.500, 200.000], ["M9", 215.500, 201.000], ["M9", 215.500, 202.000], ["M9", 255.500, 38.000], ["M9", 255.500, 39.000], ["M9", 255.500, 40.000], ["M9", 255.500, 41.000], ["M9", 255.500, 42.000], ["M9", 255.500, 43.000], ["M9", 255.500, 44.000], ["M9", 255.500, 45.000], ["M9", 255.500, 46.000], ["M9", 255.500, 47.000], ["M9", 255.500, 48.000], ["M9", 255.500, 49.000], ["M9", 255.500, 50.000], ["M9", 255.500, 51.000], ["M9", 255.500, 52.000], ["M9", 260.500, 38.000], ["M9", 260.500, 39.000], ["M9", 260.500, 40.000], ["M9", 260.500, 41.000], ["M9", 260.500, 42.000], ["M9", 260.500, 43.000], ["M9", 260.500, 44.000], ["M9", 260.500, 45.000], ["M9", 260.500, 46.000], ["M9", 260.500, 47.000], ["M9", 260.500, 48.000], ["M9", 260.500, 49.000], ["M9", 260.500, 50.000], ["M9", 260.500, 51.000], ["M9", 260.500, 52.000], ["M9", 265.500, 38.000], ["M9", 265.500, 39.000], ["M9", 265.500, 40.000], ["M9", 265.500, 41.000], ["M9", 265.500, 42.000], ["M9", 265.500, 43.000], ["M9", 265.500, 44.000], ["M9", 265.500, 45.000], ["M9", 265.500, 46.000], ["M9", 265.500, 47.000], ["M9", 265.500, 48.000], ["M9", 265.500, 49.000], ["M9", 265.500, 50.000], ["M9", 265.500, 51.000], ["M9", 265.500, 52.000], ["M9", 255.500, 138.000], ["M9", 255.500, 139.000], ["M9", 255.500, 140.000], ["M9", 255.500, 141.000], ["M9", 255.500, 142.000], ["M9", 255.500, 143.000], ["M9", 255.500, 144.000], ["M9", 255.500, 145.000], ["M9", 255.500, 146.000], ["M9", 255.500, 147.000], ["M9", 255.500, 148.000], ["M9", 255.500, 149.000], ["M9", 255.500, 150.000], ["M9", 255.500, 151.000], ["M9", 255.500, 152.000], ["M9", 260.500, 138.000], ["M9", 260.500, 139.000], ["M9", 260.500, 140.000], ["M9", 260.500, 141.000], ["M9", 260.500, 142.000], ["M9", 260.500, 143.000], ["M9", 260.500, 144.000], ["M9", 260.500, 145.000], ["M9", 260.500, 146.000], ["M9", 260.500, 147.000], ["M9", 260.500, 148.000], ["M9", 260.500, 149.000], ["M9", 260.500, 150.000], ["M9", 260.500, 151.000], ["M9", 260.500, 152.000], ["M9", 265.500, 138.000], ["M9", 265.500, 139.000], ["M9", 265.500, 140.000], ["M9", 265.500, 141.000], ["M9", 265.500, 142.000], ["M9", 265.500, 143.000], ["M9", 265.500, 144.000], ["M9", 265.500, 145.000], ["M9", 265.500, 146.000], ["M9", 265.500, 147.000], ["M9", 265.500, 148.000], ["M9", 265.500, 149.000], ["M9", 265.500, 150.000], ["M9", 265.500, 151.000], ["M9", 265.500, 152.000], ["M9", 305.500, 88.000], ["M9", 305.500, 89.000], ["M9", 305.500, 90.000], ["M9", 305.500, 91.000], ["M9", 305.500, 92.000], ["M9", 305.500, 93.000], ["M9", 305.500, 94.000], ["M9", 305.500, 95.000], ["M9", 305.500, 96.000], ["M9", 305.500, 97.000], ["M9", 305.500, 98.000], ["M9", 305.500, 99.000], ["M9", 305.500, 100.000], ["M9", 305.500, 101.000], ["M9", 305.500, 102.000], ["M9", 310.500, 88.000], ["M9", 310.500, 89.000], ["M9", 310.500, 90.000], ["M9", 310.500, 91.000], ["M9", 310.500, 92.000], ["M9", 310.500, 93.000], ["M9", 310.500, 94.000], ["M9", 310.500, 95.000], ["M9", 310.500, 96.000], ["M9", 310.500, 97.000], ["M9", 310.500, 98.000], ["M9", 310.500, 99.000], ["M9", 310.500, 100.000], ["M9", 310.500, 101.000], ["M9", 310.500, 102.000], ["M9", 315.500, 88.000], ["M9", 315.500, 89.000], ["M9", 315.500, 90.000], ["M9", 315.500, 91.000], ["M9", 315.500, 92.000], ["M9", 315.500, 93.000], ["M9", 315.500, 94.000], ["M9", 315.500, 95.000], ["M9", 315.500, 96.000], ["M9", 315.500, 97.000], ["M9", 315.500, 98.000], ["M9", 315.500, 99.000], ["M9", 315.500, 100.000], ["M9", 315.500, 101.000], ["M9", 315.500, 102.000], ["M9", 305.500, 188.000], ["M9", 305.500, 189.000], ["M9", 305.500, 190.000], ["M9", 305.500, 191.000], ["M9", 305.500, 192.000], ["M9", 305.500, 193.000], ["M9", 305.500, 194.000], ["M9", 305.500, 195.000], ["M9", 305.500, 196.000], ["M9", 305.500, 197.000], ["M9", 305.500, 198.000], ["M9", 305.500, 199.000], ["M9", 305.500, 200.000], ["M9", 305.500, 201.000], ["M9", 305.500, 202.000], ["M9", 310.500, 188.000], ["M9", 310.500, 189.000], ["M9", 310.500, 190.000], ["M9", 310.500, 191.000], ["M9", 310.500, 192.000], ["M9", 310.500, 193.000], ["M9", 310.500, 194.000], ["M9", 310.500, 195.000], ["M9", 310.500, 196.000], ["M9", 310.500, 197.000], ["M9", 310.500, 198.000], ["M9", 310.500, 199.000], ["M9", 310.500, 200.000], ["M9", 310.500, 201.000], ["M9", 310.500, 202.000], ["M9", 315.500, 188.000], ["M9", 315.500, 189.000], ["M9", 315.500, 190.000], ["M9", 315.500, 191.000], ["M9", 315.500, 192.000], ["M9", 315.500, 193.000], ["M9", 315.500, 194.000], ["M9", 315.500, 195.000], ["M9", 315.500, 196.000], ["M9", 315.500, 197.000], ["M9", 315.500, 198.000], ["M9", 315.500, 199.000], ["M9", 315.500, 200.000], ["M9", 315.500, 201.000], ["M9", 315.500, 202.000], ["M9", 355.500, 38.000], ["M9", 355.500, 39.000], ["M9", 355.500, 40.000], ["M9", 355.500, 41.000], ["M9", 355.500, 42.000], ["M9", 355.500, 43.000], ["M9", 355.500, 44.000], ["M9", 355.500, 45.000], ["M9", 355.500, 46.000], ["M9", 355.500, 47.000], ["M9", 355.500, 48.000], ["M9", 355.500, 49.000], ["M9", 355.500, 50.000], ["M9", 355.500, 51.000], ["M9", 355.500, 52.000], ["M9", 360.500, 38.000], ["M9", 360.500, 39.000], ["M9", 360.500, 40.000], ["M9", 360.500, 41.000], ["M9", 360.500, 42.000], ["M9", 360.500, 43.000], ["M9", 360.500, 44.000], ["M9", 360.500, 45.000], ["M9", 360.500, 46.000], ["M9", 360.500, 47.000], ["M9", 360.500, 48.000], ["M9", 360.500, 49.000], ["M9", 360.500, 50.000], ["M9", 360.500, 51.000], ["M9", 360.500, 52.000], ["M9", 365.500, 38.000], ["M9", 365.500, 39.000], ["M9", 365.500, 40.000], ["M9", 365.500, 41.000], ["M9", 365.500, 42.000], ["M9", 365.500, 43.000], ["M9", 365.500, 44.000], ["M9", 365.500, 45.000], ["M9", 365.500, 46.000], ["M9", 365.500, 47.000], ["M9", 365.500, 48.000], ["M9", 365.500, 49.000], ["M9", 365.500, 50.000], ["M9", 365.500, 51.000], ["M9", 365.500, 52.000], ["M9", 355.500, 138.000], ["M9", 355.500, 139.000], ["M9", 355.500, 140.000], ["M9", 355.500, 141.000], ["M9", 355.500, 142.000], ["M9", 355.500, 143.000], ["M9", 355.500, 144.000], ["M9", 355.500, 145.000], ["M9", 355.500, 146.000], ["M9", 355.500, 147.000], ["M9", 355.500, 148.000], ["M9", 355.500, 149.000], ["M9", 355.500, 150.000], ["M9", 355.500, 151.000], ["M9", 355.500, 152.000], ["M9", 360.500, 138.000], ["M9", 360.500, 139.000], ["M9", 360.500, 140.000], ["M9", 360.500, 141.000], ["M9", 360.500, 142.000], ["M9", 360.500, 143.000], ["M9", 360.500, 144.000], ["M9", 360.500, 145.000], ["M9", 360.500, 146.000], ["M9", 360.500, 147.000], ["M9", 360.500, 148.000], ["M9", 360.500, 149.000], ["M9", 360.500, 150.000], ["M9", 360.500, 151.000], ["M9", 360.500, 152.000], ["M9", 365.500, 138.000], ["M9", 365.500, 139.000], ["M9", 365.500, 140.000], ["M9", 365.500, 141.000], ["M9", 365.500, 142.000], ["M9", 365.500, 143.000], ["M9", 365.500, 144.000], ["M9", 365.500, 145.000], ["M9", 365.500, 146.000], ["M9", 365.500, 147.000], ["M9", 365.500, 148.000], ["M9", 365.500, 149.000], ["M9", 365.500, 150.000], ["M9", 365.500, 151.000], ["M9", 365.500, 152.000]]
