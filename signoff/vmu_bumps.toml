# Bump feed points of the top's checkerboard at 50 um pitch, for its IR analysis, written by
# flow/scripts/bump_sources.tcl from the top's floorplan (make -f flow/Makefile.inc top-bumps)
[power.sources]
VDD = [["M9", 19.220, 29.360], ["M9", 19.220, 30.360], ["M9", 19.220, 31.360], ["M9", 19.220, 32.360], ["M9", 19.220, 33.360], ["M9", 19.220, 34.360], ["M9", 19.220, 35.360], ["M9", 19.220, 36.360], ["M9", 19.220, 37.360], ["M9", 19.220, 38.360], ["M9", 19.220, 39.360], ["M9", 19.220, 40.360], ["M9", 19.220, 41.360], ["M9", 19.220, 42.360], ["M9", 19.220, 43.360], ["M9", 24.220, 29.360], ["M9", 24.220, 30.360], ["M9", 24.220, 31.360], ["M9", 24.220, 32.360], ["M9", 24.220, 33.360], ["M9", 24.220, 34.360], ["M9", 24.220, 35.360], ["M9", 24.220, 36.360], ["M9", 24.220, 37.360], ["M9", 24.220, 38.360], ["M9", 24.220, 39.360], ["M9", 24.220, 40.360], ["M9", 24.220, 41.360], ["M9", 24.220, 42.360], ["M9", 24.220, 43.360], ["M9", 29.220, 29.360], ["M9", 29.220, 30.360], ["M9", 29.220, 31.360], ["M9", 29.220, 32.360], ["M9", 29.220, 33.360], ["M9", 29.220, 34.360], ["M9", 29.220, 35.360], ["M9", 29.220, 36.360], ["M9", 29.220, 37.360], ["M9", 29.220, 38.360], ["M9", 29.220, 39.360], ["M9", 29.220, 40.360], ["M9", 29.220, 41.360], ["M9", 29.220, 42.360], ["M9", 29.220, 43.360], ["M9", 19.220, 129.360], ["M9", 19.220, 130.360], ["M9", 19.220, 131.360], ["M9", 19.220, 132.360], ["M9", 19.220, 133.360], ["M9", 19.220, 134.360], ["M9", 19.220, 135.360], ["M9", 19.220, 136.360], ["M9", 19.220, 137.360], ["M9", 19.220, 138.360], ["M9", 19.220, 139.360], ["M9", 19.220, 140.360], ["M9", 19.220, 141.360], ["M9", 19.220, 142.360], ["M9", 19.220, 143.360], ["M9", 24.220, 129.360], ["M9", 24.220, 130.360], ["M9", 24.220, 131.360], ["M9", 24.220, 132.360], ["M9", 24.220, 133.360], ["M9", 24.220, 134.360], ["M9", 24.220, 135.360], ["M9", 24.220, 136.360], ["M9", 24.220, 137.360], ["M9", 24.220, 138.360], ["M9", 24.220, 139.360], ["M9", 24.220, 140.360], ["M9", 24.220, 141.360], ["M9", 24.220, 142.360], ["M9", 24.220, 143.360], ["M9", 29.220, 129.360], ["M9", 29.220, 130.360], ["M9", 29.220, 131.360], ["M9", 29.220, 132.360], ["M9", 29.220, 133.360], ["M9", 29.220, 134.360], ["M9", 29.220, 135.360], ["M9", 29.220, 136.360], ["M9", 29.220, 137.360], ["M9", 29.220, 138.360], ["M9", 29.220, 139.360], ["M9", 29.220, 140.360], ["M9", 29.220, 141.360], ["M9", 29.220, 142.360], ["M9", 29.220, 143.360], ["M9", 69.220, 79.360], ["M9", 69.220, 80.360], ["M9", 69.220, 81.360], ["M9", 69.220, 82.360], ["M9", 69.220, 83.360], ["M9", 69.220, 84.360], ["M9", 69.220, 85.360], ["M9", 69.220, 86.360], ["M9", 69.220, 87.360], ["M9", 69.220, 88.360], ["M9", 69.220, 89.360], ["M9", 69.220, 90.360], ["M9", 69.220, 91.360], ["M9", 69.220, 92.360], ["M9", 69.220, 93.360], ["M9", 74.220, 79.360], ["M9", 74.220, 80.360], ["M9", 74.220, 81.360], ["M9", 74.220, 82.360], ["M9", 74.220, 83.360], ["M9", 74.220, 84.360], ["M9", 74.220, 85.360], ["M9", 74.220, 86.360], ["M9", 74.220, 87.360], ["M9", 74.220, 88.360], ["M9", 74.220, 89.360], ["M9", 74.220, 90.360], ["M9", 74.220, 91.360], ["M9", 74.220, 92.360], ["M9", 74.220, 93.360], ["M9", 79.220, 79.360], ["M9", 79.220, 80.360], ["M9", 79.220, 81.360], ["M9", 79.220, 82.360], ["M9", 79.220, 83.360], ["M9", 79.220, 84.360], ["M9", 79.220, 85.360], ["M9", 79.220, 86.360], ["M9", 79.220, 87.360], ["M9", 79.220, 88.360], ["M9", 79.220, 89.360], ["M9", 79.220, 90.360], ["M9", 79.220, 91.360], ["M9", 79.220, 92.360], ["M9", 79.220, 93.360], ["M9", 69.220, 179.360], ["M9", 69.220, 180.360], ["M9", 69.220, 181.360], ["M9", 69.220, 182.360], ["M9", 69.220, 183.360], ["M9", 69.220, 184.360], ["M9", 69.220, 185.360], ["M9", 69.220, 186.360], ["M9", 69.220, 187.360], ["M9", 69.220, 188.360], ["M9", 69.220, 189.360], ["M9", 69.220, 190.360], ["M9", 69.220, 191.360], ["M9", 69.220, 192.360], ["M9", 69.220, 193.360], ["M9", 74.220, 179.360], ["M9", 74.220, 180.360], ["M9", 74.220, 181.360], ["M9", 74.220, 182.360], ["M9", 74.220, 183.360], ["M9", 74.220, 184.360], ["M9", 74.220, 185.360], ["M9", 74.220, 186.360], ["M9", 74.220, 187.360], ["M9", 74.220, 188.360], ["M9", 74.220, 189.360], ["M9", 74.220, 190.360], ["M9", 74.220, 191.360], ["M9", 74.220, 192.360], ["M9", 74.220, 193.360], ["M9", 79.220, 179.360], ["M9", 79.220, 180.360], ["M9", 79.220, 181.360], ["M9", 79.220, 182.360], ["M9", 79.220, 183.360], ["M9", 79.220, 184.360], ["M9", 79.220, 185.360], ["M9", 79.220, 186.360], ["M9", 79.220, 187.360], ["M9", 79.220, 188.360], ["M9", 79.220, 189.360], ["M9", 79.220, 190.360], ["M9", 79.220, 191.360], ["M9", 79.220, 192.360], ["M9", 79.220, 193.360], ["M9", 119.220, 29.360], ["M9", 119.220, 30.360], ["M9", 119.220, 31.360], ["M9", 119.220, 32.360], ["M9", 119.220, 33.360], ["M9", 119.220, 34.360], ["M9", 119.220, 35.360], ["M9", 119.220, 36.360], ["M9", 119.220, 37.360], ["M9", 119.220, 38.360], ["M9", 119.220, 39.360], ["M9", 119.220, 40.360], ["M9", 119.220, 41.360], ["M9", 119.220, 42.360], ["M9", 119.220, 43.360], ["M9", 124.220, 29.360], ["M9", 124.220, 30.360], ["M9", 124.220, 31.360], ["M9", 124.220, 32.360], ["M9", 124.220, 33.360], ["M9", 124.220, 34.360], ["M9", 124.220, 35.360], ["M9", 124.220, 36.360], ["M9", 124.220, 37.360], ["M9", 124.220, 38.360], ["M9", 124.220, 39.360], ["M9", 124.220, 40.360], ["M9", 124.220, 41.360], ["M9", 124.220, 42.360], ["M9", 124.220, 43.360], ["M9", 129.220, 29.360], ["M9", 129.220, 30.360], ["M9", 129.220, 31.360], ["M9", 129.220, 32.360], ["M9", 129.220, 33.360], ["M9", 129.220, 34.360], ["M9", 129.220, 35.360], ["M9", 129.220, 36.360], ["M9", 129.220, 37.360], ["M9", 129.220, 38.360], ["M9", 129.220, 39.360], ["M9", 129.220, 40.360], ["M9", 129.220, 41.360], ["M9", 129.220, 42.360], ["M9", 129.220, 43.360], ["M9", 119.220, 129.360], ["M9", 119.220, 130.360], ["M9", 119.220, 131.360], ["M9", 119.220, 132.360], ["M9", 119.220, 133.360], ["M9", 119.220, 134.360], ["M9", 119.220, 135.360], ["M9", 119.220, 136.360], ["M9", 119.220, 137.360], ["M9", 119.220, 138.360], ["M9", 119.220, 139.360], ["M9", 119.220, 140.360], ["M9", 119.220, 141.360], ["M9", 119.220, 142.360], ["M9", 119.220, 143.360], ["M9", 124.220, 129.360], ["M9", 124.220, 130.360], ["M9", 124.220, 131.360], ["M9", 124.220, 132.360], ["M9", 124.220, 133.360], ["M9", 124.220, 134.360], ["M9", 124.220, 135.360], ["M9", 124.220, 136.360], ["M9", 124.220, 137.360], ["M9", 124.220, 138.360], ["M9", 124.220, 139.360], ["M9", 124.220, 140.360], ["M9", 124.220, 141.360], ["M9", 124.220, 142.360], ["M9", 124.220, 143.360], ["M9", 129.220, 129.360], ["M9", 129.220, 130.360], ["M9", 129.220, 131.360], ["M9", 129.220, 132.360], ["M9", 129.220, 133.360], ["M9", 129.220, 134.360], ["M9", 129.220, 135.360], ["M9", 129.220, 136.360], ["M9", 129.220, 137.360], ["M9", 129.220, 138.360], ["M9", 129.220, 139.360], ["M9", 129.220, 140.360], ["M9", 129.220, 141.360], ["M9", 129.220, 142.360], ["M9", 129.220, 143.360], ["M9", 169.220, 79.360], ["M9", 169.220, 80.360], ["M9", 169.220, 81.360], ["M9", 169.220, 82.360], ["M9", 169.220, 83.360], ["M9", 169.220, 84.360], ["M9", 169.220, 85.360], ["M9", 169.220, 86.360], ["M9", 169.220, 87.360], ["M9", 169.220, 88.360], ["M9", 169.220, 89.360], ["M9", 169.220, 90.360], ["M9", 169.220, 91.360], ["M9", 169.220, 92.360], ["M9", 169.220, 93.360], ["M9", 174.220, 79.360], ["M9", 174.220, 80.360], ["M9", 174.220, 81.360], ["M9", 174.220, 82.360], ["M9", 174.220, 83.360], ["M9", 174.220, 84.360], ["M9", 174.220, 85.360], ["M9", 174.220, 86.360], ["M9", 174.220, 87.360], ["M9", 174.220, 88.360], ["M9", 174.220, 89.360], ["M9", 174.220, 90.360], ["M9", 174.220, 91.360], ["M9", 174.220, 92.360], ["M9", 174.220, 93.360], ["M9", 179.220, 79.360], ["M9", 179.220, 80.360], ["M9", 179.220, 81.360], ["M9", 179.220, 82.360], ["M9", 179.220, 83.360], ["M9", 179.220, 84.360], ["M9", 179.220, 85.360], ["M9", 179.220, 86.360], ["M9", 179.220, 87.360], ["M9", 179.220, 88.360], ["M9", 179.220, 89.360], ["M9", 179.220, 90.360], ["M9", 179.220, 91.360], ["M9", 179.220, 92.360], ["M9", 179.220, 93.360], ["M9", 169.220, 179.360], ["M9", 169.220, 180.360], ["M9", 169.220, 181.360], ["M9", 169.220, 182.360], ["M9", 169.220, 183.360], ["M9", 169.220, 184.360], ["M9", 169.220, 185.360], ["M9", 169.220, 186.360], ["M9", 169.220, 187.360], ["M9", 169.220, 188.360], ["M9", 169.220, 189.360], ["M9", 169.220, 190.360], ["M9", 169.220, 191.360], ["M9", 169.220, 192.360], ["M9", 169.220, 193.360], ["M9", 174.220, 179.360], ["M9", 174.220, 180.360], ["M9", 174.220, 181.360], ["M9", 174.220, 182.360], ["M9", 174.220, 183.360], ["M9", 174.220, 184.360], ["M9", 174.220, 185.360], ["M9", 174.220, 186.360], ["M9", 174.220, 187.360], ["M9", 174.220, 188.360], ["M9", 174.220, 189.360], ["M9", 174.220, 190.360], ["M9", 174.220, 191.360], ["M9", 174.220, 192.360], ["M9", 174.220, 193.360], ["M9", 179.220, 179.360], ["M9", 179.220, 180.360], ["M9", 179.220, 181.360], ["M9", 179.220, 182.360], ["M9", 179.220, 183.360], ["M9", 179.220, 184.360], ["M9", 179.220, 185.360], ["M9", 179.220, 186.360], ["M9", 179.220, 187.360], ["M9", 179.220, 188.360], ["M9", 179.220, 189.360], ["M9", 179.220, 190.360], ["M9", 179.220, 191.360], ["M9", 179.220, 192.360], ["M9", 179.220, 193.360], ["M9", 219.220, 29.360], ["M9", 219.220, 30.360], ["M9", 219.220, 31.360], ["M9", 219.220, 32.360], ["M9", 219.220, 33.360], ["M9", 219.220, 34.360], ["M9", 219.220, 35.360], ["M9", 219.220, 36.360], ["M9", 219.220, 37.360], ["M9", 219.220, 38.360], ["M9", 219.220, 39.360], ["M9", 219.220, 40.360], ["M9", 219.220, 41.360], ["M9", 219.220, 42.360], ["M9", 219.220, 43.360], ["M9", 224.220, 29.360], ["M9", 224.220, 30.360], ["M9", 224.220, 31.360], ["M9", 224.220, 32.360], ["M9", 224.220, 33.360], ["M9", 224.220, 34.360], ["M9", 224.220, 35.360], ["M9", 224.220, 36.360], ["M9", 224.220, 37.360], ["M9", 224.220, 38.360], ["M9", 224.220, 39.360], ["M9", 224.220, 40.360], ["M9", 224.220, 41.360], ["M9", 224.220, 42.360], ["M9", 224.220, 43.360], ["M9", 229.220, 29.360], ["M9", 229.220, 30.360], ["M9", 229.220, 31.360], ["M9", 229.220, 32.360], ["M9", 229.220, 33.360], ["M9", 229.220, 34.360], ["M9", 229.220, 35.360], ["M9", 229.220, 36.360], ["M9", 229.220, 37.360], ["M9", 229.220, 38.360], ["M9", 229.220, 39.360], ["M9", 229.220, 40.360], ["M9", 229.220, 41.360], ["M9", 229.220, 42.360], ["M9", 229.220, 43.360], ["M9", 219.220, 129.360], ["M9", 219.220, 130.360], ["M9", 219.220, 131.360], ["M9", 219.220, 132.360], ["M9", 219.220, 133.360], ["M9", 219.220, 134.360], ["M9", 219.220, 135.360], ["M9", 219.220, 136.360], ["M9", 219.220, 137.360], ["M9", 219.220, 138.360], ["M9", 219.220, 139.360], ["M9", 219.220, 140.360], ["M9", 219.220, 141.360], ["M9", 219.220, 142.360], ["M9", 219.220, 143.360], ["M9", 224.220, 129.360], ["M9", 224.220, 130.360], ["M9", 224.220, 131.360], ["M9", 224.220, 132.360], ["M9", 224.220, 133.360], ["M9", 224.220, 134.360], ["M9", 224.220, 135.360], ["M9", 224.220, 136.360], ["M9", 224.220, 137.360], ["M9", 224.220, 138.360], ["M9", 224.220, 139.360], ["M9", 224.220, 140.360], ["M9", 224.220, 141.360], ["M9", 224.220, 142.360], ["M9", 224.220, 143.360], ["M9", 229.220, 129.360], ["M9", 229.220, 130.360], ["M9", 229.220, 131.360], ["M9", 229.220, 132.360], ["M9", 229.220, 133.360], ["M9", 229.220, 134.360], ["M9", 229.220, 135.360], ["M9", 229.220, 136.360], ["M9", 229.220, 137.360], ["M9", 229.220, 138.360], ["M9", 229.220, 139.360], ["M9", 229.220, 140.360], ["M9", 229.220, 141.360], ["M9", 229.220, 142.360], ["M9", 229.220, 143.360], ["M9", 269.220, 79.360], ["M9", 269.220, 80.360], ["M9", 269.220, 81.360], ["M9", 269.220, 82.360], ["M9", 269.220, 83.360], ["M9", 269.220, 84.360], ["M9", 269.220, 85.360], ["M9", 269.220, 86.360], ["M9", 269.220, 87.360], ["M9", 269.220, 88.360], ["M9", 269.220, 89.360], ["M9", 269.220, 90.360], ["M9", 269.220, 91.360], ["M9", 269.220, 92.360], ["M9", 269.220, 93.360], ["M9", 274.220, 79.360], ["M9", 274.220, 80.360], ["M9", 274.220, 81.360], ["M9", 274.220, 82.360], ["M9", 274.220, 83.360], ["M9", 274.220, 84.360], ["M9", 274.220, 85.360], ["M9", 274.220, 86.360], ["M9", 274.220, 87.360], ["M9", 274.220, 88.360], ["M9", 274.220, 89.360], ["M9", 274.220, 90.360], ["M9", 274.220, 91.360], ["M9", 274.220, 92.360], ["M9", 274.220, 93.360], ["M9", 279.220, 79.360], ["M9", 279.220, 80.360], ["M9", 279.220, 81.360], ["M9", 279.220, 82.360], ["M9", 279.220, 83.360], ["M9", 279.220, 84.360], ["M9", 279.220, 85.360], ["M9", 279.220, 86.360], ["M9", 279.220, 87.360], ["M9", 279.220, 88.360], ["M9", 279.220, 89.360], ["M9", 279.220, 90.360], ["M9", 279.220, 91.360], ["M9", 279.220, 92.360], ["M9", 279.220, 93.360], ["M9", 269.220, 179.360], ["M9", 269.220, 180.360], ["M9", 269.220, 181.360], ["M9", 269.220, 182.360], ["M9", 269.220, 183.360], ["M9", 269.220, 184.360], ["M9", 269.220, 185.360], ["M9", 269.220, 186.360], ["M9", 269.220, 187.360], ["M9", 269.220, 188.360], ["M9", 269.220, 189.360], ["M9", 269.220, 190.360], ["M9", 269.220, 191.360], ["M9", 269.220, 192.360], ["M9", 269.220, 193.360], ["M9", 274.220, 179.360], ["M9", 274.220, 180.360], ["M9", 274.220, 181.360], ["M9", 274.220, 182.360], ["M9", 274.220, 183.360], ["M9", 274.220, 184.360], ["M9", 274.220, 185.360], ["M9", 274.220, 186.360], ["M9", 274.220, 187.360], ["M9", 274.220, 188.360], ["M9", 274.220, 189.360], ["M9", 274.220, 190.360], ["M9", 274.220, 191.360], ["M9", 274.220, 192.360], ["M9", 274.220, 193.360], ["M9", 279.220, 179.360], ["M9", 279.220, 180.360], ["M9", 279.220, 181.360], ["M9", 279.220, 182.360], ["M9", 279.220, 183.360], ["M9", 279.220, 184.360], ["M9", 279.220, 185.360], ["M9", 279.220, 186.360], ["M9", 279.220, 187.360], ["M9", 279.220, 188.360], ["M9", 279.220, 189.360], ["M9", 279.220, 190.360], ["M9", 279.220, 191.360], ["M9", 279.220, 192.360], ["M9", 279.220, 193.360], ["M9", 319.220, 29.360], ["M9", 319.220, 30.360], ["M9", 319.220, 31.360], ["M9", 319.220, 32.360], ["M9", 319.220, 33.360], ["M9", 319.220, 34.360], ["M9", 319.220, 35.360], ["M9", 319.220, 36.360], ["M9", 319.220, 37.360], ["M9", 319.220, 38.360], ["M9", 319.220, 39.360], ["M9", 319.220, 40.360], ["M9", 319.220, 41.360], ["M9", 319.220, 42.360], ["M9", 319.220, 43.360], ["M9", 324.220, 29.360], ["M9", 324.220, 30.360], ["M9", 324.220, 31.360], ["M9", 324.220, 32.360], ["M9", 324.220, 33.360], ["M9", 324.220, 34.360], ["M9", 324.220, 35.360], ["M9", 324.220, 36.360], ["M9", 324.220, 37.360], ["M9", 324.220, 38.360], ["M9", 324.220, 39.360], ["M9", 324.220, 40.360], ["M9", 324.220, 41.360], ["M9", 324.220, 42.360], ["M9", 324.220, 43.360], ["M9", 329.220, 29.360], ["M9", 329.220, 30.360], ["M9", 329.220, 31.360], ["M9", 329.220, 32.360], ["M9", 329.220, 33.360], ["M9", 329.220, 34.360], ["M9", 329.220, 35.360], ["M9", 329.220, 36.360], ["M9", 329.220, 37.360], ["M9", 329.220, 38.360], ["M9", 329.220, 39.360], ["M9", 329.220, 40.360], ["M9", 329.220, 41.360], ["M9", 329.220, 42.360], ["M9", 329.220, 43.360], ["M9", 319.220, 129.360], ["M9", 319.220, 130.360], ["M9", 319.220, 131.360], ["M9", 319.220, 132.360], ["M9", 319.220, 133.360], ["M9", 319.220, 134.360], ["M9", 319.220, 135.360], ["M9", 319.220, 136.360], ["M9", 319.220, 137.360], ["M9", 319.220, 138.360], ["M9", 319.220, 139.360], ["M9", 319.220, 140.360], ["M9", 319.220, 141.360], ["M9", 319.220, 142.360], ["M9", 319.220, 143.360], ["M9", 324.220, 129.360], ["M9", 324.220, 130.360], ["M9", 324.220, 131.360], ["M9", 324.220, 132.360], ["M9", 324.220, 133.360], ["M9", 324.220, 134.360], ["M9", 324.220, 135.360], ["M9", 324.220, 136.360], ["M9", 324.220, 137.360], ["M9", 324.220, 138.360], ["M9", 324.220, 139.360], ["M9", 324.220, 140.360], ["M9", 324.220, 141.360], ["M9", 324.220, 142.360], ["M9", 324.220, 143.360], ["M9", 329.220, 129.360], ["M9", 329.220, 130.360], ["M9", 329.220, 131.360], ["M9", 329.220, 132.360], ["M9", 329.220, 133.360], ["M9", 329.220, 134.360], ["M9", 329.220, 135.360], ["M9", 329.220, 136.360], ["M9", 329.220, 137.360], ["M9", 329.220, 138.360], ["M9", 329.220, 139.360], ["M9", 329.220, 140.360], ["M9", 329.220, 141.360], ["M9", 329.220, 142.360], ["M9", 329.220, 143.360], ["M9", 369.220, 79.360], ["M9", 369.220, 80.360], ["M9", 369.220, 81.360], ["M9", 369.220, 82.360], ["M9", 369.220, 83.360], ["M9", 369.220, 84.360], ["M9", 369.220, 85.360], ["M9", 369.220, 86.360], ["M9", 369.220, 87.360], ["M9", 369.220, 88.360], ["M9", 369.220, 89.360], ["M9", 369.220, 90.360], ["M9", 369.220, 91.360], ["M9", 369.220, 92.360], ["M9", 369.220, 93.360], ["M9", 374.220, 79.360], ["M9", 374.220, 80.360], ["M9", 374.220, 81.360], ["M9", 374.220, 82.360], ["M9", 374.220, 83.360], ["M9", 374.220, 84.360], ["M9", 374.220, 85.360], ["M9", 374.220, 86.360], ["M9", 374.220, 87.360], ["M9", 374.220, 88.360], ["M9", 374.220, 89.360], ["M9", 374.220, 90.360], ["M9", 374.220, 91.360], ["M9", 374.220, 92.360], ["M9", 374.220, 93.360], ["M9", 379.220, 79.360], ["M9", 379.220, 80.360], ["M9", 379.220, 81.360], ["M9", 379.220, 82.360], ["M9", 379.220, 83.360], ["M9", 379.220, 84.360], ["M9", 379.220, 85.360], ["M9", 379.220, 86.360], ["M9", 379.220, 87.360], ["M9", 379.220, 88.360], ["M9", 379.220, 89.360], ["M9", 379.220, 90.360], ["M9", 379.220, 91.360], ["M9", 379.220, 92.360], ["M9", 379.220, 93.360], ["M9", 369.220, 179.360], ["M9", 369.220, 180.360], ["M9", 369.220, 181.360], ["M9", 369.220, 182.360], ["M9", 369.220, 183.360], ["M9", 369.220, 184.360], ["M9", 369.220, 185.360], ["M9", 369.220, 186.360], ["M9", 369.220, 187.360], ["M9", 369.220, 188.360], ["M9", 369.220, 189.360], ["M9", 369.220, 190.360], ["M9", 369.220, 191.360], ["M9", 369.220, 192.360], ["M9", 369.220, 193.360], ["M9", 374.220, 179.360], ["M9", 374.220, 180.360], ["M9", 374.220, 181.360], ["M9", 374.220, 182.360], ["M9", 374.220, 183.360], ["M9", 374.220, 184.360], ["M9", 374.220, 185.360], ["M9", 374.220, 186.360], ["M9", 374.220, 187.360], ["M9", 374.220, 188.360], ["M9", 374.220, 189.360], ["M9", 374.220, 190.360], ["M9", 374.220, 191.360], ["M9", 374.220, 192.360], ["M9", 374.220, 193.360], ["M9", 379.220, 179.360], ["M9", 379.220, 180.360], ["M9", 379.220, 181.360], ["M9", 379.220, 182.360], ["M9", 379.220, 183.360], ["M9", 379.220, 184.360], ["M9", 379.220, 185.360], ["M9", 379.220, 186.360], ["M9", 379.220, 187.360], ["M9", 379.220, 188.360], ["M9", 379.220, 189.360], ["M9", 379.220, 190.360], ["M9", 379.220, 191.360], ["M9", 379.220, 192.360], ["M9", 379.220, 193.360]]
VSS = [["M9", 16.720, 79.360], ["M9", 16.720, 80.360], ["M9", 16.720, 81.360], ["M9", 16.720, 82.360], ["M9", 16.720, 83.360], ["M9", 16.720, 84.360], ["M9", 16.720, 85.360], ["M9", 16.720, 86.360], ["M9", 16.720, 87.360], ["M9", 16.720, 88.360], ["M9", 16.720, 89.360], ["M9", 16.720, 90.360], ["M9", 16.720, 91.360], ["M9", 16.720, 92.360], ["M9", 16.720, 93.360], ["M9", 21.720, 79.360], ["M9", 21.720, 80.360], ["M9", 21.720, 81.360], ["M9", 21.720, 82.360], ["M9", 21.720, 83.360], ["M9", 21.720, 84.360], ["M9", 21.720, 85.360], ["M9", 21.720, 86.360], ["M9", 21.720, 87.360], ["M9", 21.720, 88.360], ["M9", 21.720, 89.360], ["M9", 21.720, 90.360], ["M9", 21.720, 91.360], ["M9", 21.720, 92.360], ["M9", 21.720, 93.360], ["M9", 26.720, 79.360], ["M9", 26.720, 80.360], ["M9", 26.720, 81.360], ["M9", 26.720, 82.360], ["M9", 26.720, 83.360], ["M9", 26.720, 84.360], ["M9", 26.720, 85.360], ["M9", 26.720, 86.360], ["M9", 26.720, 87.360], ["M9", 26.720, 88.360], ["M9", 26.720, 89.360], ["M9", 26.720, 90.360], ["M9", 26.720, 91.360], ["M9", 26.720, 92.360], ["M9", 26.720, 93.360], ["M9", 16.720, 179.360], ["M9", 16.720, 180.360], ["M9", 16.720, 181.360], ["M9", 16.720, 182.360], ["M9", 16.720, 183.360], ["M9", 16.720, 184.360], ["M9", 16.720, 185.360], ["M9", 16.720, 186.360], ["M9", 16.720, 187.360], ["M9", 16.720, 188.360], ["M9", 16.720, 189.360], ["M9", 16.720, 190.360], ["M9", 16.720, 191.360], ["M9", 16.720, 192.360], ["M9", 16.720, 193.360], ["M9", 21.720, 179.360], ["M9", 21.720, 180.360], ["M9", 21.720, 181.360], ["M9", 21.720, 182.360], ["M9", 21.720, 183.360], ["M9", 21.720, 184.360], ["M9", 21.720, 185.360], ["M9", 21.720, 186.360], ["M9", 21.720, 187.360], ["M9", 21.720, 188.360], ["M9", 21.720, 189.360], ["M9", 21.720, 190.360], ["M9", 21.720, 191.360], ["M9", 21.720, 192.360], ["M9", 21.720, 193.360], ["M9", 26.720, 179.360], ["M9", 26.720, 180.360], ["M9", 26.720, 181.360], ["M9", 26.720, 182.360], ["M9", 26.720, 183.360], ["M9", 26.720, 184.360], ["M9", 26.720, 185.360], ["M9", 26.720, 186.360], ["M9", 26.720, 187.360], ["M9", 26.720, 188.360], ["M9", 26.720, 189.360], ["M9", 26.720, 190.360], ["M9", 26.720, 191.360], ["M9", 26.720, 192.360], ["M9", 26.720, 193.360], ["M9", 66.720, 29.360], ["M9", 66.720, 30.360], ["M9", 66.720, 31.360], ["M9", 66.720, 32.360], ["M9", 66.720, 33.360], ["M9", 66.720, 34.360], ["M9", 66.720, 35.360], ["M9", 66.720, 36.360], ["M9", 66.720, 37.360], ["M9", 66.720, 38.360], ["M9", 66.720, 39.360], ["M9", 66.720, 40.360], ["M9", 66.720, 41.360], ["M9", 66.720, 42.360], ["M9", 66.720, 43.360], ["M9", 71.720, 29.360], ["M9", 71.720, 30.360], ["M9", 71.720, 31.360], ["M9", 71.720, 32.360], ["M9", 71.720, 33.360], ["M9", 71.720, 34.360], ["M9", 71.720, 35.360], ["M9", 71.720, 36.360], ["M9", 71.720, 37.360], ["M9", 71.720, 38.360], ["M9", 71.720, 39.360], ["M9", 71.720, 40.360], ["M9", 71.720, 41.360], ["M9", 71.720, 42.360], ["M9", 71.720, 43.360], ["M9", 76.720, 29.360], ["M9", 76.720, 30.360], ["M9", 76.720, 31.360], ["M9", 76.720, 32.360], ["M9", 76.720, 33.360], ["M9", 76.720, 34.360], ["M9", 76.720, 35.360], ["M9", 76.720, 36.360], ["M9", 76.720, 37.360], ["M9", 76.720, 38.360], ["M9", 76.720, 39.360], ["M9", 76.720, 40.360], ["M9", 76.720, 41.360], ["M9", 76.720, 42.360], ["M9", 76.720, 43.360], ["M9", 66.720, 129.360], ["M9", 66.720, 130.360], ["M9", 66.720, 131.360], ["M9", 66.720, 132.360], ["M9", 66.720, 133.360], ["M9", 66.720, 134.360], ["M9", 66.720, 135.360], ["M9", 66.720, 136.360], ["M9", 66.720, 137.360], ["M9", 66.720, 138.360], ["M9", 66.720, 139.360], ["M9", 66.720, 140.360], ["M9", 66.720, 141.360], ["M9", 66.720, 142.360], ["M9", 66.720, 143.360], ["M9", 71.720, 129.360], ["M9", 71.720, 130.360], ["M9", 71.720, 131.360], ["M9", 71.720, 132.360], ["M9", 71.720, 133.360], ["M9", 71.720, 134.360], ["M9", 71.720, 135.360], ["M9", 71.720, 136.360], ["M9", 71.720, 137.360], ["M9", 71.720, 138.360], ["M9", 71.720, 139.360], ["M9", 71.720, 140.360], ["M9", 71.720, 141.360], ["M9", 71.720, 142.360], ["M9", 71.720, 143.360], ["M9", 76.720, 129.360], ["M9", 76.720, 130.360], ["M9", 76.720, 131.360], ["M9", 76.720, 132.360], ["M9", 76.720, 133.360], ["M9", 76.720, 134.360], ["M9", 76.720, 135.360], ["M9", 76.720, 136.360], ["M9", 76.720, 137.360], ["M9", 76.720, 138.360], ["M9", 76.720, 139.360], ["M9", 76.720, 140.360], ["M9", 76.720, 141.360], ["M9", 76.720, 142.360], ["M9", 76.720, 143.360], ["M9", 116.720, 79.360], ["M9", 116.720, 80.360], ["M9", 116.720, 81.360], ["M9", 116.720, 82.360], ["M9", 116.720, 83.360], ["M9", 116.720, 84.360], ["M9", 116.720, 85.360], ["M9", 116.720, 86.360], ["M9", 116.720, 87.360], ["M9", 116.720, 88.360], ["M9", 116.720, 89.360], ["M9", 116.720, 90.360], ["M9", 116.720, 91.360], ["M9", 116.720, 92.360], ["M9", 116.720, 93.360], ["M9", 121.720, 79.360], ["M9", 121.720, 80.360], ["M9", 121.720, 81.360], ["M9", 121.720, 82.360], ["M9", 121.720, 83.360], ["M9", 121.720, 84.360], ["M9", 121.720, 85.360], ["M9", 121.720, 86.360], ["M9", 121.720, 87.360], ["M9", 121.720, 88.360], ["M9", 121.720, 89.360], ["M9", 121.720, 90.360], ["M9", 121.720, 91.360], ["M9", 121.720, 92.360], ["M9", 121.720, 93.360], ["M9", 126.720, 79.360], ["M9", 126.720, 80.360], ["M9", 126.720, 81.360], ["M9", 126.720, 82.360], ["M9", 126.720, 83.360], ["M9", 126.720, 84.360], ["M9", 126.720, 85.360], ["M9", 126.720, 86.360], ["M9", 126.720, 87.360], ["M9", 126.720, 88.360], ["M9", 126.720, 89.360], ["M9", 126.720, 90.360], ["M9", 126.720, 91.360], ["M9", 126.720, 92.360], ["M9", 126.720, 93.360], ["M9", 116.720, 179.360], ["M9", 116.720, 180.360], ["M9", 116.720, 181.360], ["M9", 116.720, 182.360], ["M9", 116.720, 183.360], ["M9", 116.720, 184.360], ["M9", 116.720, 185.360], ["M9", 116.720, 186.360], ["M9", 116.720, 187.360], ["M9", 116.720, 188.360], ["M9", 116.720, 189.360], ["M9", 116.720, 190.360], ["M9", 116.720, 191.360], ["M9", 116.720, 192.360], ["M9", 116.720, 193.360], ["M9", 121.720, 179.360], ["M9", 121.720, 180.360], ["M9", 121.720, 181.360], ["M9", 121.720, 182.360], ["M9", 121.720, 183.360], ["M9", 121.720, 184.360], ["M9", 121.720, 185.360], ["M9", 121.720, 186.360], ["M9", 121.720, 187.360], ["M9", 121.720, 188.360], ["M9", 121.720, 189.360], ["M9", 121.720, 190.360], ["M9", 121.720, 191.360], ["M9", 121.720, 192.360], ["M9", 121.720, 193.360], ["M9", 126.720, 179.360], ["M9", 126.720, 180.360], ["M9", 126.720, 181.360], ["M9", 126.720, 182.360], ["M9", 126.720, 183.360], ["M9", 126.720, 184.360], ["M9", 126.720, 185.360], ["M9", 126.720, 186.360], ["M9", 126.720, 187.360], ["M9", 126.720, 188.360], ["M9", 126.720, 189.360], ["M9", 126.720, 190.360], ["M9", 126.720, 191.360], ["M9", 126.720, 192.360], ["M9", 126.720, 193.360], ["M9", 166.720, 29.360], ["M9", 166.720, 30.360], ["M9", 166.720, 31.360], ["M9", 166.720, 32.360], ["M9", 166.720, 33.360], ["M9", 166.720, 34.360], ["M9", 166.720, 35.360], ["M9", 166.720, 36.360], ["M9", 166.720, 37.360], ["M9", 166.720, 38.360], ["M9", 166.720, 39.360], ["M9", 166.720, 40.360], ["M9", 166.720, 41.360], ["M9", 166.720, 42.360], ["M9", 166.720, 43.360], ["M9", 171.720, 29.360], ["M9", 171.720, 30.360], ["M9", 171.720, 31.360], ["M9", 171.720, 32.360], ["M9", 171.720, 33.360], ["M9", 171.720, 34.360], ["M9", 171.720, 35.360], ["M9", 171.720, 36.360], ["M9", 171.720, 37.360], ["M9", 171.720, 38.360], ["M9", 171.720, 39.360], ["M9", 171.720, 40.360], ["M9", 171.720, 41.360], ["M9", 171.720, 42.360], ["M9", 171.720, 43.360], ["M9", 176.720, 29.360], ["M9", 176.720, 30.360], ["M9", 176.720, 31.360], ["M9", 176.720, 32.360], ["M9", 176.720, 33.360], ["M9", 176.720, 34.360], ["M9", 176.720, 35.360], ["M9", 176.720, 36.360], ["M9", 176.720, 37.360], ["M9", 176.720, 38.360], ["M9", 176.720, 39.360], ["M9", 176.720, 40.360], ["M9", 176.720, 41.360], ["M9", 176.720, 42.360], ["M9", 176.720, 43.360], ["M9", 166.720, 129.360], ["M9", 166.720, 130.360], ["M9", 166.720, 131.360], ["M9", 166.720, 132.360], ["M9", 166.720, 133.360], ["M9", 166.720, 134.360], ["M9", 166.720, 135.360], ["M9", 166.720, 136.360], ["M9", 166.720, 137.360], ["M9", 166.720, 138.360], ["M9", 166.720, 139.360], ["M9", 166.720, 140.360], ["M9", 166.720, 141.360], ["M9", 166.720, 142.360], ["M9", 166.720, 143.360], ["M9", 171.720, 129.360], ["M9", 171.720, 130.360], ["M9", 171.720, 131.360], ["M9", 171.720, 132.360], ["M9", 171.720, 133.360], ["M9", 171.720, 134.360], ["M9", 171.720, 135.360], ["M9", 171.720, 136.360], ["M9", 171.720, 137.360], ["M9", 171.720, 138.360], ["M9", 171.720, 139.360], ["M9", 171.720, 140.360], ["M9", 171.720, 141.360], ["M9", 171.720, 142.360], ["M9", 171.720, 143.360], ["M9", 176.720, 129.360], ["M9", 176.720, 130.360], ["M9", 176.720, 131.360], ["M9", 176.720, 132.360], ["M9", 176.720, 133.360], ["M9", 176.720, 134.360], ["M9", 176.720, 135.360], ["M9", 176.720, 136.360], ["M9", 176.720, 137.360], ["M9", 176.720, 138.360], ["M9", 176.720, 139.360], ["M9", 176.720, 140.360], ["M9", 176.720, 141.360], ["M9", 176.720, 142.360], ["M9", 176.720, 143.360], ["M9", 216.720, 79.360], ["M9", 216.720, 80.360], ["M9", 216.720, 81.360], ["M9", 216.720, 82.360], ["M9", 216.720, 83.360], ["M9", 216.720, 84.360], ["M9", 216.720, 85.360], ["M9", 216.720, 86.360], ["M9", 216.720, 87.360], ["M9", 216.720, 88.360], ["M9", 216.720, 89.360], ["M9", 216.720, 90.360], ["M9", 216.720, 91.360], ["M9", 216.720, 92.360], ["M9", 216.720, 93.360], ["M9", 221.720, 79.360], ["M9", 221.720, 80.360], ["M9", 221.720, 81.360], ["M9", 221.720, 82.360], ["M9", 221.720, 83.360], ["M9", 221.720, 84.360], ["M9", 221.720, 85.360], ["M9", 221.720, 86.360], ["M9", 221.720, 87.360], ["M9", 221.720, 88.360], ["M9", 221.720, 89.360], ["M9", 221.720, 90.360], ["M9", 221.720, 91.360], ["M9", 221.720, 92.360], ["M9", 221.720, 93.360], ["M9", 226.720, 79.360], ["M9", 226.720, 80.360], ["M9", 226.720, 81.360], ["M9", 226.720, 82.360], ["M9", 226.720, 83.360], ["M9", 226.720, 84.360], ["M9", 226.720, 85.360], ["M9", 226.720, 86.360], ["M9", 226.720, 87.360], ["M9", 226.720, 88.360], ["M9", 226.720, 89.360], ["M9", 226.720, 90.360], ["M9", 226.720, 91.360], ["M9", 226.720, 92.360], ["M9", 226.720, 93.360], ["M9", 216.720, 179.360], ["M9", 216.720, 180.360], ["M9", 216.720, 181.360], ["M9", 216.720, 182.360], ["M9", 216.720, 183.360], ["M9", 216.720, 184.360], ["M9", 216.720, 185.360], ["M9", 216.720, 186.360], ["M9", 216.720, 187.360], ["M9", 216.720, 188.360], ["M9", 216.720, 189.360], ["M9", 216.720, 190.360], ["M9", 216.720, 191.360], ["M9", 216.720, 192.360], ["M9", 216.720, 193.360], ["M9", 221.720, 179.360], ["M9", 221.720, 180.360], ["M9", 221.720, 181.360], ["M9", 221.720, 182.360], ["M9", 221.720, 183.360], ["M9", 221.720, 184.360], ["M9", 221.720, 185.360], ["M9", 221.720, 186.360], ["M9", 221.720, 187.360], ["M9", 221.720, 188.360], ["M9", 221.720, 189.360], ["M9", 221.720, 190.360], ["M9", 221.720, 191.360], ["M9", 221.720, 192.360], ["M9", 221.720, 193.360], ["M9", 226.720, 179.360], ["M9", 226.720, 180.360], ["M9", 226.720, 181.360], ["M9", 226.720, 182.360], ["M9", 226.720, 183.360], ["M9", 226.720, 184.360], ["M9", 226.720, 185.360], ["M9", 226.720, 186.360], ["M9", 226.720, 187.360], ["M9", 226.720, 188.360], ["M9", 226.720, 189.360], ["M9", 226.720, 190.360], ["M9", 226.720, 191.360], ["M9", 226.720, 192.360], ["M9", 226.720, 193.360], ["M9", 266.720, 29.360], ["M9", 266.720, 30.360], ["M9", 266.720, 31.360], ["M9", 266.720, 32.360], ["M9", 266.720, 33.360], ["M9", 266.720, 34.360], ["M9", 266.720, 35.360], ["M9", 266.720, 36.360], ["M9", 266.720, 37.360], ["M9", 266.720, 38.360], ["M9", 266.720, 39.360], ["M9", 266.720, 40.360], ["M9", 266.720, 41.360], ["M9", 266.720, 42.360], ["M9", 266.720, 43.360], ["M9", 271.720, 29.360], ["M9", 271.720, 30.360], ["M9", 271.720, 31.360], ["M9", 271.720, 32.360], ["M9", 271.720, 33.360], ["M9", 271.720, 34.360], ["M9", 271.720, 35.360], ["M9", 271.720, 36.360], ["M9", 271.720, 37.360], ["M9", 271.720, 38.360], ["M9", 271.720, 39.360], ["M9", 271.720, 40.360], ["M9", 271.720, 41.360], ["M9", 271.720, 42.360], ["M9", 271.720, 43.360], ["M9", 276.720, 29.360], ["M9", 276.720, 30.360], ["M9", 276.720, 31.360], ["M9", 276.720, 32.360], ["M9", 276.720, 33.360], ["M9", 276.720, 34.360], ["M9", 276.720, 35.360], ["M9", 276.720, 36.360], ["M9", 276.720, 37.360], ["M9", 276.720, 38.360], ["M9", 276.720, 39.360], ["M9", 276.720, 40.360], ["M9", 276.720, 41.360], ["M9", 276.720, 42.360], ["M9", 276.720, 43.360], ["M9", 266.720, 129.360], ["M9", 266.720, 130.360], ["M9", 266.720, 131.360], ["M9", 266.720, 132.360], ["M9", 266.720, 133.360], ["M9", 266.720, 134.360], ["M9", 266.720, 135.360], ["M9", 266.720, 136.360], ["M9", 266.720, 137.360], ["M9", 266.720, 138.360], ["M9", 266.720, 139.360], ["M9", 266.720, 140.360], ["M9", 266.720, 141.360], ["M9", 266.720, 142.360], ["M9", 266.720, 143.360], ["M9", 271.720, 129.360], ["M9", 271.720, 130.360], ["M9", 271.720, 131.360], ["M9", 271.720, 132.360], ["M9", 271.720, 133.360], ["M9", 271.720, 134.360], ["M9", 271.720, 135.360], ["M9", 271.720, 136.360], ["M9", 271.720, 137.360], ["M9", 271.720, 138.360], ["M9", 271.720, 139.360], ["M9", 271.720, 140.360], ["M9", 271.720, 141.360], ["M9", 271.720, 142.360], ["M9", 271.720, 143.360], ["M9", 276.720, 129.360], ["M9", 276.720, 130.360], ["M9", 276.720, 131.360], ["M9", 276.720, 132.360], ["M9", 276.720, 133.360], ["M9", 276.720, 134.360], ["M9", 276.720, 135.360], ["M9", 276.720, 136.360], ["M9", 276.720, 137.360], ["M9", 276.720, 138.360], ["M9", 276.720, 139.360], ["M9", 276.720, 140.360], ["M9", 276.720, 141.360], ["M9", 276.720, 142.360], ["M9", 276.720, 143.360], ["M9", 316.720, 79.360], ["M9", 316.720, 80.360], ["M9", 316.720, 81.360], ["M9", 316.720, 82.360], ["M9", 316.720, 83.360], ["M9", 316.720, 84.360], ["M9", 316.720, 85.360], ["M9", 316.720, 86.360], ["M9", 316.720, 87.360], ["M9", 316.720, 88.360], ["M9", 316.720, 89.360], ["M9", 316.720, 90.360], ["M9", 316.720, 91.360], ["M9", 316.720, 92.360], ["M9", 316.720, 93.360], ["M9", 321.720, 79.360], ["M9", 321.720, 80.360], ["M9", 321.720, 81.360], ["M9", 321.720, 82.360], ["M9", 321.720, 83.360], ["M9", 321.720, 84.360], ["M9", 321.720, 85.360], ["M9", 321.720, 86.360], ["M9", 321.720, 87.360], ["M9", 321.720, 88.360], ["M9", 321.720, 89.360], ["M9", 321.720, 90.360], ["M9", 321.720, 91.360], ["M9", 321.720, 92.360], ["M9", 321.720, 93.360], ["M9", 326.720, 79.360], ["M9", 326.720, 80.360], ["M9", 326.720, 81.360], ["M9", 326.720, 82.360], ["M9", 326.720, 83.360], ["M9", 326.720, 84.360], ["M9", 326.720, 85.360], ["M9", 326.720, 86.360], ["M9", 326.720, 87.360], ["M9", 326.720, 88.360], ["M9", 326.720, 89.360], ["M9", 326.720, 90.360], ["M9", 326.720, 91.360], ["M9", 326.720, 92.360], ["M9", 326.720, 93.360], ["M9", 316.720, 179.360], ["M9", 316.720, 180.360], ["M9", 316.720, 181.360], ["M9", 316.720, 182.360], ["M9", 316.720, 183.360], ["M9", 316.720, 184.360], ["M9", 316.720, 185.360], ["M9", 316.720, 186.360], ["M9", 316.720, 187.360], ["M9", 316.720, 188.360], ["M9", 316.720, 189.360], ["M9", 316.720, 190.360], ["M9", 316.720, 191.360], ["M9", 316.720, 192.360], ["M9", 316.720, 193.360], ["M9", 321.720, 179.360], ["M9", 321.720, 180.360], ["M9", 321.720, 181.360], ["M9", 321.720, 182.360], ["M9", 321.720, 183.360], ["M9", 321.720, 184.360], ["M9", 321.720, 185.360], ["M9", 321.720, 186.360], ["M9", 321.720, 187.360], ["M9", 321.720, 188.360], ["M9", 321.720, 189.360], ["M9", 321.720, 190.360], ["M9", 321.720, 191.360], ["M9", 321.720, 192.360], ["M9", 321.720, 193.360], ["M9", 326.720, 179.360], ["M9", 326.720, 180.360], ["M9", 326.720, 181.360], ["M9", 326.720, 182.360], ["M9", 326.720, 183.360], ["M9", 326.720, 184.360], ["M9", 326.720, 185.360], ["M9", 326.720, 186.360], ["M9", 326.720, 187.360], ["M9", 326.720, 188.360], ["M9", 326.720, 189.360], ["M9", 326.720, 190.360], ["M9", 326.720, 191.360], ["M9", 326.720, 192.360], ["M9", 326.720, 193.360], ["M9", 366.720, 29.360], ["M9", 366.720, 30.360], ["M9", 366.720, 31.360], ["M9", 366.720, 32.360], ["M9", 366.720, 33.360], ["M9", 366.720, 34.360], ["M9", 366.720, 35.360], ["M9", 366.720, 36.360], ["M9", 366.720, 37.360], ["M9", 366.720, 38.360], ["M9", 366.720, 39.360], ["M9", 366.720, 40.360], ["M9", 366.720, 41.360], ["M9", 366.720, 42.360], ["M9", 366.720, 43.360], ["M9", 371.720, 29.360], ["M9", 371.720, 30.360], ["M9", 371.720, 31.360], ["M9", 371.720, 32.360], ["M9", 371.720, 33.360], ["M9", 371.720, 34.360], ["M9", 371.720, 35.360], ["M9", 371.720, 36.360], ["M9", 371.720, 37.360], ["M9", 371.720, 38.360], ["M9", 371.720, 39.360], ["M9", 371.720, 40.360], ["M9", 371.720, 41.360], ["M9", 371.720, 42.360], ["M9", 371.720, 43.360], ["M9", 376.720, 29.360], ["M9", 376.720, 30.360], ["M9", 376.720, 31.360], ["M9", 376.720, 32.360], ["M9", 376.720, 33.360], ["M9", 376.720, 34.360], ["M9", 376.720, 35.360], ["M9", 376.720, 36.360], ["M9", 376.720, 37.360], ["M9", 376.720, 38.360], ["M9", 376.720, 39.360], ["M9", 376.720, 40.360], ["M9", 376.720, 41.360], ["M9", 376.720, 42.360], ["M9", 376.720, 43.360], ["M9", 366.720, 129.360], ["M9", 366.720, 130.360], ["M9", 366.720, 131.360], ["M9", 366.720, 132.360], ["M9", 366.720, 133.360], ["M9", 366.720, 134.360], ["M9", 366.720, 135.360], ["M9", 366.720, 136.360], ["M9", 366.720, 137.360], ["M9", 366.720, 138.360], ["M9", 366.720, 139.360], ["M9", 366.720, 140.360], ["M9", 366.720, 141.360], ["M9", 366.720, 142.360], ["M9", 366.720, 143.360], ["M9", 371.720, 129.360], ["M9", 371.720, 130.360], ["M9", 371.720, 131.360], ["M9", 371.720, 132.360], ["M9", 371.720, 133.360], ["M9", 371.720, 134.360], ["M9", 371.720, 135.360], ["M9", 371.720, 136.360], ["M9", 371.720, 137.360], ["M9", 371.720, 138.360], ["M9", 371.720, 139.360], ["M9", 371.720, 140.360], ["M9", 371.720, 141.360], ["M9", 371.720, 142.360], ["M9", 371.720, 143.360], ["M9", 376.720, 129.360], ["M9", 376.720, 130.360], ["M9", 376.720, 131.360], ["M9", 376.720, 132.360], ["M9", 376.720, 133.360], ["M9", 376.720, 134.360], ["M9", 376.720, 135.360], ["M9", 376.720, 136.360], ["M9", 376.720, 137.360], ["M9", 376.720, 138.360], ["M9", 376.720, 139.360], ["M9", 376.720, 140.360], ["M9", 376.720, 141.360], ["M9", 376.720, 142.360], ["M9", 376.720, 143.360]]
