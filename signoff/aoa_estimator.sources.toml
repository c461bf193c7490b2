# Feed points of the supply nets, written by flow/grid.tcl
[power]
sources.VDD = [["M7", 314.160, 5.000], ["M7", 314.160, 25.000], ["M7", 314.160, 45.000], ["M7", 314.160, 65.000], ["M7", 314.160, 85.000], ["M7", 314.160, 105.000], ["M7", 314.160, 125.000], ["M7", 314.160, 145.000], ["M7", 314.160, 165.000], ["M7", 314.160, 185.000], ["M7", 314.160, 205.000], ["M7", 314.160, 225.000], ["M7", 314.160, 245.000], ["M7", 294.160, 5.000], ["M7", 294.160, 25.000], ["M7", 294.160, 45.000], ["M7", 294.160, 65.000], ["M7", 294.160, 85.000], ["M7", 294.160, 105.000], ["M7", 294.160, 125.000], ["M7", 294.160, 145.000], ["M7", 294.160, 165.000], ["M7", 294.160, 185.000], ["M7", 294.160, 205.000], ["M7", 294.160, 225.000], ["M7", 294.160, 245.000], ["M7", 274.160, 5.000], ["M7", 274.160, 25.000], ["M7", 274.160, 45.000], ["M7", 274.160, 65.000], ["M7", 274.160, 85.000], ["M7", 274.160, 105.000], ["M7", 274.160, 125.000], ["M7", 274.160, 145.000], ["M7", 274.160, 165.000], ["M7", 274.160, 185.000], ["M7", 274.160, 205.000], ["M7", 274.160, 225.000], ["M7", 274.160, 245.000], ["M7", 254.160, 5.000], ["M7", 254.160, 25.000], ["M7", 254.160, 45.000], ["M7", 254.160, 65.000], ["M7", 254.160, 85.000], ["M7", 254.160, 105.000], ["M7", 254.160, 125.000], ["M7", 254.160, 145.000], ["M7", 254.160, 165.000], ["M7", 254.160, 185.000], ["M7", 254.160, 205.000], ["M7", 254.160, 225.000], ["M7", 254.160, 245.000], ["M7", 234.160, 5.000], ["M7", 234.160, 25.000], ["M7", 234.160, 45.000], ["M7", 234.160, 65.000], ["M7", 234.160, 85.000], ["M7", 234.160, 105.000], ["M7", 234.160, 125.000], ["M7", 234.160, 145.000], ["M7", 234.160, 165.000], ["M7", 234.160, 185.000], ["M7", 234.160, 205.000], ["M7", 234.160, 225.000], ["M7", 234.160, 245.000], ["M7", 214.160, 5.000], ["M7", 214.160, 25.000], ["M7", 214.160, 45.000], ["M7", 214.160, 65.000], ["M7", 214.160, 85.000], ["M7", 214.160, 105.000], ["M7", 214.160, 125.000], ["M7", 214.160, 145.000], ["M7", 214.160, 165.000], ["M7", 214.160, 185.000], ["M7", 214.160, 205.000], ["M7", 214.160, 225.000], ["M7", 214.160, 245.000], ["M7", 194.160, 5.000], ["M7", 194.160, 25.000], ["M7", 194.160, 45.000], ["M7", 194.160, 65.000], ["M7", 194.160, 85.000], ["M7", 194.160, 105.000], ["M7", 194.160, 125.000], ["M7", 194.160, 145.000], ["M7", 194.160, 165.000], ["M7", 194.160, 185.000], ["M7", 194.160, 205.000], ["M7", 194.160, 225.000], ["M7", 194.160, 245.000], ["M7", 174.160, 5.000], ["M7", 174.160, 25.000], ["M7", 174.160, 45.000], ["M7", 174.160, 65.000], ["M7", 174.160, 85.000], ["M7", 174.160, 105.000], ["M7", 174.160, 125.000], ["M7", 174.160, 145.000], ["M7", 174.160, 165.000], ["M7", 174.160, 185.000], ["M7", 174.160, 205.000], ["M7", 174.160, 225.000], ["M7", 174.160, 245.000], ["M7", 154.160, 5.000], ["M7", 154.160, 25.000], ["M7", 154.160, 45.000], ["M7", 154.160, 65.000], ["M7", 154.160, 85.000], ["M7", 154.160, 105.000], ["M7", 154.160, 125.000], ["M7", 154.160, 145.000], ["M7", 154.160, 165.000], ["M7", 154.160, 185.000], ["M7", 154.160, 205.000], ["M7", 154.160, 225.000], ["M7", 154.160, 245.000], ["M7", 134.160, 5.000], ["M7", 134.160, 25.000], ["M7", 134.160, 45.000], ["M7", 134.160, 65.000], ["M7", 134.160, 85.000], ["M7", 134.160, 105.000], ["M7", 134.160, 125.000], ["M7", 134.160, 145.000], ["M7", 134.160, 165.000], ["M7", 134.160, 185.000], ["M7", 134.160, 205.000], ["M7", 134.160, 225.000], ["M7", 134.160, 245.000], ["M7", 114.160, 5.000], ["M7", 114.160, 25.000], ["M7", 114.160, 45.000], ["M7", 114.160, 65.000], ["M7", 114.160, 85.000], ["M7", 114.160, 105.000], ["M7", 114.160, 125.000], ["M7", 114.160, 145.000], ["M7", 114.160, 165.000], ["M7", 114.160, 185.000], ["M7", 114.160, 205.000], ["M7", 114.160, 225.000], ["M7", 114.160, 245.000], ["M7", 94.160, 5.000], ["M7", 94.160, 25.000], ["M7", 94.160, 45.000], ["M7", 94.160, 65.000], ["M7", 94.160, 85.000], ["M7", 94.160, 105.000], ["M7", 94.160, 125.000], ["M7", 94.160, 145.000], ["M7", 94.160, 165.000], ["M7", 94.160, 185.000], ["M7", 94.160, 205.000], ["M7", 94.160, 225.000], ["M7", 94.160, 245.000], ["M7", 74.160, 5.000], ["M7", 74.160, 25.000], ["M7", 74.160, 45.000], ["M7", 74.160, 65.000], ["M7", 74.160, 85.000], ["M7", 74.160, 105.000], ["M7", 74.160, 125.000], ["M7", 74.160, 145.000], ["M7", 74.160, 165.000], ["M7", 74.160, 185.000], ["M7", 74.160, 205.000], ["M7", 74.160, 225.000], ["M7", 74.160, 245.000], ["M7", 54.160, 5.000], ["M7", 54.160, 25.000], ["M7", 54.160, 45.000], ["M7", 54.160, 65.000], ["M7", 54.160, 85.000], ["M7", 54.160, 105.000], ["M7", 54.160, 125.000], ["M7", 54.160, 145.000], ["M7", 54.160, 165.000], ["M7", 54.160, 185.000], ["M7", 54.160, 205.000], ["M7", 54.160, 225.000], ["M7", 54.160, 245.000], ["M7", 34.160, 5.000], ["M7", 34.160, 25.000], ["M7", 34.160, 45.000], ["M7", 34.160, 65.000], ["M7", 34.160, 85.000], ["M7", 34.160, 105.000], ["M7", 34.160, 125.000], ["M7", 34.160, 145.000], ["M7", 34.160, 165.000], ["M7", 34.160, 185.000], ["M7", 34.160, 205.000], ["M7", 34.160, 225.000], ["M7", 34.160, 245.000], ["M7", 14.160, 5.000], ["M7", 14.160, 25.000], ["M7", 14.160, 45.000], ["M7", 14.160, 65.000], ["M7", 14.160, 85.000], ["M7", 14.160, 105.000], ["M7", 14.160, 125.000], ["M7", 14.160, 145.000], ["M7", 14.160, 165.000], ["M7", 14.160, 185.000], ["M7", 14.160, 205.000], ["M7", 14.160, 225.000], ["M7", 14.160, 245.000]]
sources.VSS = [["M7", 324.160, 15.000], ["M7", 324.160, 35.000], ["M7", 324.160, 55.000], ["M7", 324.160, 75.000], ["M7", 324.160, 95.000], ["M7", 324.160, 115.000], ["M7", 324.160, 135.000], ["M7", 324.160, 155.000], ["M7", 324.160, 175.000], ["M7", 324.160, 195.000], ["M7", 324.160, 215.000], ["M7", 324.160, 235.000], ["M7", 304.160, 15.000], ["M7", 304.160, 35.000], ["M7", 304.160, 55.000], ["M7", 304.160, 75.000], ["M7", 304.160, 95.000], ["M7", 304.160, 115.000], ["M7", 304.160, 135.000], ["M7", 304.160, 155.000], ["M7", 304.160, 175.000], ["M7", 304.160, 195.000], ["M7", 304.160, 215.000], ["M7", 304.160, 235.000], ["M7", 284.160, 15.000], ["M7", 284.160, 35.000], ["M7", 284.160, 55.000], ["M7", 284.160, 75.000], ["M7", 284.160, 95.000], ["M7", 284.160, 115.000], ["M7", 284.160, 135.000], ["M7", 284.160, 155.000], ["M7", 284.160, 175.000], ["M7", 284.160, 195.000], ["M7", 284.160, 215.000], ["M7", 284.160, 235.000], ["M7", 264.160, 15.000], ["M7", 264.160, 35.000], ["M7", 264.160, 55.000], ["M7", 264.160, 75.000], ["M7", 264.160, 95.000], ["M7", 264.160, 115.000], ["M7", 264.160, 135.000], ["M7", 264.160, 155.000], ["M7", 264.160, 175.000], ["M7", 264.160, 195.000], ["M7", 264.160, 215.000], ["M7", 264.160, 235.000], ["M7", 244.160, 15.000], ["M7", 244.160, 35.000], ["M7", 244.160, 55.000], ["M7", 244.160, 75.000], ["M7", 244.160, 95.000], ["M7", 244.160, 115.000], ["M7", 244.160, 135.000], ["M7", 244.160, 155.000], ["M7", 244.160, 175.000], ["M7", 244.160, 195.000], ["M7", 244.160, 215.000], ["M7", 244.160, 235.000], ["M7", 224.160, 15.000], ["M7", 224.160, 35.000], ["M7", 224.160, 55.000], ["M7", 224.160, 75.000], ["M7", 224.160, 95.000], ["M7", 224.160, 115.000], ["M7", 224.160, 135.000], ["M7", 224.160, 155.000], ["M7", 224.160, 175.000], ["M7", 224.160, 195.000], ["M7", 224.160, 215.000], ["M7", 224.160, 235.000], ["M7", 204.160, 15.000], ["M7", 204.160, 35.000], ["M7", 204.160, 55.000], ["M7", 204.160, 75.000], ["M7", 204.160, 95.000], ["M7", 204.160, 115.000], ["M7", 204.160, 135.000], ["M7", 204.160, 155.000], ["M7", 204.160, 175.000], ["M7", 204.160, 195.000], ["M7", 204.160, 215.000], ["M7", 204.160, 235.000], ["M7", 184.160, 15.000], ["M7", 184.160, 35.000], ["M7", 184.160, 55.000], ["M7", 184.160, 75.000], ["M7", 184.160, 95.000], ["M7", 184.160, 115.000], ["M7", 184.160, 135.000], ["M7", 184.160, 155.000], ["M7", 184.160, 175.000], ["M7", 184.160, 195.000], ["M7", 184.160, 215.000], ["M7", 184.160, 235.000], ["M7", 164.160, 15.000], ["M7", 164.160, 35.000], ["M7", 164.160, 55.000], ["M7", 164.160, 75.000], ["M7", 164.160, 95.000], ["M7", 164.160, 115.000], ["M7", 164.160, 135.000], ["M7", 164.160, 155.000], ["M7", 164.160, 175.000], ["M7", 164.160, 195.000], ["M7", 164.160, 215.000], ["M7", 164.160, 235.000], ["M7", 144.160, 15.000], ["M7", 144.160, 35.000], ["M7", 144.160, 55.000], ["M7", 144.160, 75.000], ["M7", 144.160, 95.000], ["M7", 144.160, 115.000], ["M7", 144.160, 135.000], ["M7", 144.160, 155.000], ["M7", 144.160, 175.000], ["M7", 144.160, 195.000], ["M7", 144.160, 215.000], ["M7", 144.160, 235.000], ["M7", 124.160, 15.000], ["M7", 124.160, 35.000], ["M7", 124.160, 55.000], ["M7", 124.160, 75.000], ["M7", 124.160, 95.000], ["M7", 124.160, 115.000], ["M7", 124.160, 135.000], ["M7", 124.160, 155.000], ["M7", 124.160, 175.000], ["M7", 124.160, 195.000], ["M7", 124.160, 215.000], ["M7", 124.160, 235.000], ["M7", 104.160, 15.000], ["M7", 104.160, 35.000], ["M7", 104.160, 55.000], ["M7", 104.160, 75.000], ["M7", 104.160, 95.000], ["M7", 104.160, 115.000], ["M7", 104.160, 135.000], ["M7", 104.160, 155.000], ["M7", 104.160, 175.000], ["M7", 104.160, 195.000], ["M7", 104.160, 215.000], ["M7", 104.160, 235.000], ["M7", 84.160, 15.000], ["M7", 84.160, 35.000], ["M7", 84.160, 55.000], ["M7", 84.160, 75.000], ["M7", 84.160, 95.000], ["M7", 84.160, 115.000], ["M7", 84.160, 135.000], ["M7", 84.160, 155.000], ["M7", 84.160, 175.000], ["M7", 84.160, 195.000], ["M7", 84.160, 215.000], ["M7", 84.160, 235.000], ["M7", 64.160, 15.000], ["M7", 64.160, 35.000], ["M7", 64.160, 55.000], ["M7", 64.160, 75.000], ["M7", 64.160, 95.000], ["M7", 64.160, 115.000], ["M7", 64.160, 135.000], ["M7", 64.160, 155.000], ["M7", 64.160, 175.000], ["M7", 64.160, 195.000], ["M7", 64.160, 215.000], ["M7", 64.160, 235.000], ["M7", 44.160, 15.000], ["M7", 44.160, 35.000], ["M7", 44.160, 55.000], ["M7", 44.160, 75.000], ["M7", 44.160, 95.000], ["M7", 44.160, 115.000], ["M7", 44.160, 135.000], ["M7", 44.160, 155.000], ["M7", 44.160, 175.000], ["M7", 44.160, 195.000], ["M7", 44.160, 215.000], ["M7", 44.160, 235.000], ["M7", 24.160, 15.000], ["M7", 24.160, 35.000], ["M7", 24.160, 55.000], ["M7", 24.160, 75.000], ["M7", 24.160, 95.000], ["M7", 24.160, 115.000], ["M7", 24.160, 135.000], ["M7", 24.160, 155.000], ["M7", 24.160, 175.000], ["M7", 24.160, 195.000], ["M7", 24.160, 215.000], ["M7", 24.160, 235.000], ["M7", 4.160, 15.000], ["M7", 4.160, 35.000], ["M7", 4.160, 55.000], ["M7", 4.160, 75.000], ["M7", 4.160, 95.000], ["M7", 4.160, 115.000], ["M7", 4.160, 135.000], ["M7", 4.160, 155.000], ["M7", 4.160, 175.000], ["M7", 4.160, 195.000], ["M7", 4.160, 215.000], ["M7", 4.160, 235.000]]
