# Feed points of the supply nets, written by flow/grid.tcl
[power]
sources.VDD = [["M7", 328.016, 145.000], ["M7", 328.016, 165.000], ["M7", 328.016, 185.000], ["M7", 328.016, 205.000], ["M7", 328.016, 225.000], ["M7", 328.016, 245.000], ["M7", 328.016, 5.000], ["M7", 328.016, 25.000], ["M7", 328.016, 45.000], ["M7", 328.016, 65.000], ["M7", 328.016, 85.000], ["M7", 328.016, 105.000], ["M7", 319.160, 5.000], ["M7", 319.160, 25.000], ["M7", 319.160, 45.000], ["M7", 319.160, 65.000], ["M7", 319.160, 85.000], ["M7", 319.160, 105.000], ["M7", 319.160, 125.000], ["M7", 319.160, 145.000], ["M7", 319.160, 165.000], ["M7", 319.160, 185.000], ["M7", 319.160, 205.000], ["M7", 319.160, 225.000], ["M7", 319.160, 245.000], ["M7", 309.160, 5.000], ["M7", 309.160, 25.000], ["M7", 309.160, 45.000], ["M7", 309.160, 65.000], ["M7", 309.160, 85.000], ["M7", 309.160, 105.000], ["M7", 309.160, 125.000], ["M7", 309.160, 145.000], ["M7", 309.160, 165.000], ["M7", 309.160, 185.000], ["M7", 309.160, 205.000], ["M7", 309.160, 225.000], ["M7", 309.160, 245.000], ["M7", 299.160, 5.000], ["M7", 299.160, 25.000], ["M7", 299.160, 45.000], ["M7", 299.160, 65.000], ["M7", 299.160, 85.000], ["M7", 299.160, 105.000], ["M7", 299.160, 125.000], ["M7", 299.160, 145.000], ["M7", 299.160, 165.000], ["M7", 299.160, 185.000], ["M7", 299.160, 205.000], ["M7", 299.160, 225.000], ["M7", 299.160, 245.000], ["M7", 289.160, 5.000], ["M7", 289.160, 25.000], ["M7", 289.160, 45.000], ["M7", 289.160, 65.000], ["M7", 289.160, 85.000], ["M7", 289.160, 105.000], ["M7", 289.160, 125.000], ["M7", 289.160, 145.000], ["M7", 289.160, 165.000], ["M7", 289.160, 185.000], ["M7", 289.160, 205.000], ["M7", 289.160, 225.000], ["M7", 289.160, 245.000], ["M7", 279.160, 5.000], ["M7", 279.160, 25.000], ["M7", 279.160, 45.000], ["M7", 279.160, 65.000], ["M7", 279.160, 85.000], ["M7", 279.160, 105.000], ["M7", 279.160, 125.000], ["M7", 279.160, 145.000], ["M7", 279.160, 165.000], ["M7", 279.160, 185.000], ["M7", 279.160, 205.000], ["M7", 279.160, 225.000], ["M7", 279.160, 245.000], ["M7", 269.160, 5.000], ["M7", 269.160, 25.000], ["M7", 269.160, 45.000], ["M7", 269.160, 65.000], ["M7", 269.160, 85.000], ["M7", 269.160, 105.000], ["M7", 269.160, 125.000], ["M7", 269.160, 145.000], ["M7", 269.160, 165.000], ["M7", 269.160, 185.000], ["M7", 269.160, 205.000], ["M7", 269.160, 225.000], ["M7", 269.160, 245.000], ["M7", 259.160, 5.000], ["M7", 259.160, 25.000], ["M7", 259.160, 45.000], ["M7", 259.160, 65.000], ["M7", 259.160, 85.000], ["M7", 259.160, 105.000], ["M7", 259.160, 125.000], ["M7", 259.160, 145.000], ["M7", 259.160, 165.000], ["M7", 259.160, 185.000], ["M7", 259.160, 205.000], ["M7", 259.160, 225.000], ["M7", 259.160, 245.000], ["M7", 249.160, 5.000], ["M7", 249.160, 25.000], ["M7", 249.160, 45.000], ["M7", 249.160, 65.000], ["M7", 249.160, 85.000], ["M7", 249.160, 105.000], ["M7", 249.160, 125.000], ["M7", 249.160, 145.000], ["M7", 249.160, 165.000], ["M7", 249.160, 185.000], ["M7", 249.160, 205.000], ["M7", 249.160, 225.000], ["M7", 249.160, 245.000], ["M7", 239.160, 5.000], ["M7", 239.160, 25.000], ["M7", 239.160, 45.000], ["M7", 239.160, 65.000], ["M7", 239.160, 85.000], ["M7", 239.160, 105.000], ["M7", 239.160, 125.000], ["M7", 239.160, 145.000], ["M7", 239.160, 165.000], ["M7", 239.160, 185.000], ["M7", 239.160, 205.000], ["M7", 239.160, 225.000], ["M7", 239.160, 245.000], ["M7", 229.160, 5.000], ["M7", 229.160, 25.000], ["M7", 229.160, 45.000], ["M7", 229.160, 65.000], ["M7", 229.160, 85.000], ["M7", 229.160, 105.000], ["M7", 229.160, 125.000], ["M7", 229.160, 145.000], ["M7", 229.160, 165.000], ["M7", 229.160, 185.000], ["M7", 229.160, 205.000], ["M7", 229.160, 225.000], ["M7", 229.160, 245.000], ["M7", 219.160, 5.000], ["M7", 219.160, 25.000], ["M7", 219.160, 45.000], ["M7", 219.160, 65.000], ["M7", 219.160, 85.000], ["M7", 219.160, 105.000], ["M7", 219.160, 125.000], ["M7", 219.160, 145.000], ["M7", 219.160, 165.000], ["M7", 219.160, 185.000], ["M7", 219.160, 205.000], ["M7", 219.160, 225.000], ["M7", 219.160, 245.000], ["M7", 209.160, 5.000], ["M7", 209.160, 25.000], ["M7", 209.160, 45.000], ["M7", 209.160, 65.000], ["M7", 209.160, 85.000], ["M7", 209.160, 105.000], ["M7", 209.160, 125.000], ["M7", 209.160, 145.000], ["M7", 209.160, 165.000], ["M7", 209.160, 185.000], ["M7", 209.160, 205.000], ["M7", 209.160, 225.000], ["M7", 209.160, 245.000], ["M7", 199.160, 5.000], ["M7", 199.160, 25.000], ["M7", 199.160, 45.000], ["M7", 199.160, 65.000], ["M7", 199.160, 85.000], ["M7", 199.160, 105.000], ["M7", 199.160, 125.000], ["M7", 199.160, 145.000], ["M7", 199.160, 165.000], ["M7", 199.160, 185.000], ["M7", 199.160, 205.000], ["M7", 199.160, 225.000], ["M7", 199.160, 245.000], ["M7", 189.160, 5.000], ["M7", 189.160, 25.000], ["M7", 189.160, 45.000], ["M7", 189.160, 65.000], ["M7", 189.160, 85.000], ["M7", 189.160, 105.000], ["M7", 189.160, 125.000], ["M7", 189.160, 145.000], ["M7", 189.160, 165.000], ["M7", 189.160, 185.000], ["M7", 189.160, 205.000], ["M7", 189.160, 225.000], ["M7", 189.160, 245.000], ["M7", 179.160, 5.000], ["M7", 179.160, 25.000], ["M7", 179.160, 45.000], ["M7", 179.160, 65.000], ["M7", 179.160, 85.000], ["M7", 179.160, 105.000], ["M7", 179.160, 125.000], ["M7", 179.160, 145.000], ["M7", 179.160, 165.000], ["M7", 179.160, 185.000], ["M7", 179.160, 205.000], ["M7", 179.160, 225.000], ["M7", 179.160, 245.000], ["M7", 169.160, 5.000], ["M7", 169.160, 25.000], ["M7", 169.160, 45.000], ["M7", 169.160, 65.000], ["M7", 169.160, 85.000], ["M7", 169.160, 105.000], ["M7", 169.160, 125.000], ["M7", 169.160, 145.000], ["M7", 169.160, 165.000], ["M7", 169.160, 185.000], ["M7", 169.160, 205.000], ["M7", 169.160, 225.000], ["M7", 169.160, 245.000], ["M7", 159.160, 5.000], ["M7", 159.160, 25.000], ["M7", 159.160, 45.000], ["M7", 159.160, 65.000], ["M7", 159.160, 85.000], ["M7", 159.160, 105.000], ["M7", 159.160, 125.000], ["M7", 159.160, 145.000], ["M7", 159.160, 165.000], ["M7", 159.160, 185.000], ["M7", 159.160, 205.000], ["M7", 159.160, 225.000], ["M7", 159.160, 245.000], ["M7", 149.160, 5.000], ["M7", 149.160, 25.000], ["M7", 149.160, 45.000], ["M7", 149.160, 65.000], ["M7", 149.160, 85.000], ["M7", 149.160, 105.000], ["M7", 149.160, 125.000], ["M7", 149.160, 145.000], ["M7", 149.160, 165.000], ["M7", 149.160, 185.000], ["M7", 149.160, 205.000], ["M7", 149.160, 225.000], ["M7", 149.160, 245.000], ["M7", 139.160, 5.000], ["M7", 139.160, 25.000], ["M7", 139.160, 45.000], ["M7", 139.160, 65.000], ["M7", 139.160, 85.000], ["M7", 139.160, 105.000], ["M7", 139.160, 125.000], ["M7", 139.160, 145.000], ["M7", 139.160, 165.000], ["M7", 139.160, 185.000], ["M7", 139.160, 205.000], ["M7", 139.160, 225.000], ["M7", 139.160, 245.000], ["M7", 129.160, 5.000], ["M7", 129.160, 25.000], ["M7", 129.160, 45.000], ["M7", 129.160, 65.000], ["M7", 129.160, 85.000], ["M7", 129.160, 105.000], ["M7", 129.160, 125.000], ["M7", 129.160, 145.000], ["M7", 129.160, 165.000], ["M7", 129.160, 185.000], ["M7", 129.160, 205.000], ["M7", 129.160, 225.000], ["M7", 129.160, 245.000], ["M7", 119.160, 5.000], ["M7", 119.160, 25.000], ["M7", 119.160, 45.000], ["M7", 119.160, 65.000], ["M7", 119.160, 85.000], ["M7", 119.160, 105.000], ["M7", 119.160, 125.000], ["M7", 119.160, 145.000], ["M7", 119.160, 165.000], ["M7", 119.160, 185.000], ["M7", 119.160, 205.000], ["M7", 119.160, 225.000], ["M7", 119.160, 245.000], ["M7", 109.160, 5.000], ["M7", 109.160, 25.000], ["M7", 109.160, 45.000], ["M7", 109.160, 65.000], ["M7", 109.160, 85.000], ["M7", 109.160, 105.000], ["M7", 109.160, 125.000], ["M7", 109.160, 145.000], ["M7", 109.160, 165.000], ["M7", 109.160, 185.000], ["M7", 109.160, 205.000], ["M7", 109.160, 225.000], ["M7", 109.160, 245.000], ["M7", 99.160, 5.000], ["M7", 99.160, 25.000], ["M7", 99.160, 45.000], ["M7", 99.160, 65.000], ["M7", 99.160, 85.000], ["M7", 99.160, 105.000], ["M7", 99.160, 125.000], ["M7", 99.160, 145.000], ["M7", 99.160, 165.000], ["M7", 99.160, 185.000], ["M7", 99.160, 205.000], ["M7", 99.160, 225.000], ["M7", 99.160, 245.000], ["M7", 89.160, 5.000], ["M7", 89.160, 25.000], ["M7", 89.160, 45.000], ["M7", 89.160, 65.000], ["M7", 89.160, 85.000], ["M7", 89.160, 105.000], ["M7", 89.160, 125.000], ["M7", 89.160, 145.000], ["M7", 89.160, 165.000], ["M7", 89.160, 185.000], ["M7", 89.160, 205.000], ["M7", 89.160, 225.000], ["M7", 89.160, 245.000], ["M7", 79.160, 5.000], ["M7", 79.160, 25.000], ["M7", 79.160, 45.000], ["M7", 79.160, 65.000], ["M7", 79.160, 85.000], ["M7", 79.160, 105.000], ["M7", 79.160, 125.000], ["M7", 79.160, 145.000], ["M7", 79.160, 165.000], ["M7", 79.160, 185.000], ["M7", 79.160, 205.000], ["M7", 79.160, 225.000], ["M7", 79.160, 245.000], ["M7", 69.160, 5.000], ["M7", 69.160, 25.000], ["M7", 69.160, 45.000], ["M7", 69.160, 65.000], ["M7", 69.160, 85.000], ["M7", 69.160, 105.000], ["M7", 69.160, 125.000], ["M7", 69.160, 145.000], ["M7", 69.160, 165.000], ["M7", 69.160, 185.000], ["M7", 69.160, 205.000], ["M7", 69.160, 225.000], ["M7", 69.160, 245.000], ["M7", 59.160, 5.000], ["M7", 59.160, 25.000], ["M7", 59.160, 45.000], ["M7", 59.160, 65.000], ["M7", 59.160, 85.000], ["M7", 59.160, 105.000], ["M7", 59.160, 125.000], ["M7", 59.160, 145.000], ["M7", 59.160, 165.000], ["M7", 59.160, 185.000], ["M7", 59.160, 205.000], ["M7", 59.160, 225.000], ["M7", 59.160, 245.000], ["M7", 49.160, 5.000], ["M7", 49.160, 25.000], ["M7", 49.160, 45.000], ["M7", 49.160, 65.000], ["M7", 49.160, 85.000], ["M7", 49.160, 105.000], ["M7", 49.160, 125.000], ["M7", 49.160, 145.000], ["M7", 49.160, 165.000], ["M7", 49.160, 185.000], ["M7", 49.160, 205.000], ["M7", 49.160, 225.000], ["M7", 49.160, 245.000], ["M7", 39.160, 5.000], ["M7", 39.160, 25.000], ["M7", 39.160, 45.000], ["M7", 39.160, 65.000], ["M7", 39.160, 85.000], ["M7", 39.160, 105.000], ["M7", 39.160, 125.000], ["M7", 39.160, 145.000], ["M7", 39.160, 165.000], ["M7", 39.160, 185.000], ["M7", 39.160, 205.000], ["M7", 39.160, 225.000], ["M7", 39.160, 245.000], ["M7", 29.160, 5.000], ["M7", 29.160, 25.000], ["M7", 29.160, 45.000], ["M7", 29.160, 65.000], ["M7", 29.160, 85.000], ["M7", 29.160, 105.000], ["M7", 29.160, 125.000], ["M7", 29.160, 145.000], ["M7", 29.160, 165.000], ["M7", 29.160, 185.000], ["M7", 29.160, 205.000], ["M7", 29.160, 225.000], ["M7", 29.160, 245.000], ["M7", 19.160, 5.000], ["M7", 19.160, 25.000], ["M7", 19.160, 45.000], ["M7", 19.160, 65.000], ["M7", 19.160, 85.000], ["M7", 19.160, 105.000], ["M7", 19.160, 125.000], ["M7", 19.160, 145.000], ["M7", 19.160, 165.000], ["M7", 19.160, 185.000], ["M7", 19.160, 205.000], ["M7", 19.160, 225.000], ["M7", 19.160, 245.000], ["M7", 9.160, 5.000], ["M7", 9.160, 25.000], ["M7", 9.160, 45.000], ["M7", 9.160, 65.000], ["M7", 9.160, 85.000], ["M7", 9.160, 105.000], ["M7", 9.160, 125.000], ["M7", 9.160, 145.000], ["M7", 9.160, 165.000], ["M7", 9.160, 185.000], ["M7", 9.160, 205.000], ["M7", 9.160, 225.000], ["M7", 9.160, 245.000]]
sources.VSS = [["M7", 324.160, 15.000], ["M7", 324.160, 35.000], ["M7", 324.160, 55.000], ["M7", 324.160, 75.000], ["M7", 324.160, 95.000], ["M7", 324.160, 115.000], ["M7", 324.160, 135.000], ["M7", 324.160, 155.000], ["M7", 324.160, 175.000], ["M7", 324.160, 195.000], ["M7", 324.160, 215.000], ["M7", 324.160, 235.000], ["M7", 314.160, 15.000], ["M7", 314.160, 35.000], ["M7", 314.160, 55.000], ["M7", 314.160, 75.000], ["M7", 314.160, 95.000], ["M7", 314.160, 115.000], ["M7", 314.160, 135.000], ["M7", 314.160, 155.000], ["M7", 314.160, 175.000], ["M7", 314.160, 195.000], ["M7", 314.160, 215.000], ["M7", 314.160, 235.000], ["M7", 304.160, 15.000], ["M7", 304.160, 35.000], ["M7", 304.160, 55.000], ["M7", 304.160, 75.000], ["M7", 304.160, 95.000], ["M7", 304.160, 115.000], ["M7", 304.160, 135.000], ["M7", 304.160, 155.000], ["M7", 304.160, 175.000], ["M7", 304.160, 195.000], ["M7", 304.160, 215.000], ["M7", 304.160, 235.000], ["M7", 294.160, 15.000], ["M7", 294.160, 35.000], ["M7", 294.160, 55.000], ["M7", 294.160, 75.000], ["M7", 294.160, 95.000], ["M7", 294.160, 115.000], ["M7", 294.160, 135.000], ["M7", 294.160, 155.000], ["M7", 294.160, 175.000], ["M7", 294.160, 195.000], ["M7", 294.160, 215.000], ["M7", 294.160, 235.000], ["M7", 284.160, 15.000], ["M7", 284.160, 35.000], ["M7", 284.160, 55.000], ["M7", 284.160, 75.000], ["M7", 284.160, 95.000], ["M7", 284.160, 115.000], ["M7", 284.160, 135.000], ["M7", 284.160, 155.000], ["M7", 284.160, 175.000], ["M7", 284.160, 195.000], ["M7", 284.160, 215.000], ["M7", 284.160, 235.000], ["M7", 274.160, 15.000], ["M7", 274.160, 35.000], ["M7", 274.160, 55.000], ["M7", 274.160, 75.000], ["M7", 274.160, 95.000], ["M7", 274.160, 115.000], ["M7", 274.160, 135.000], ["M7", 274.160, 155.000], ["M7", 274.160, 175.000], ["M7", 274.160, 195.000], ["M7", 274.160, 215.000], ["M7", 274.160, 235.000], ["M7", 264.160, 15.000], ["M7", 264.160, 35.000], ["M7", 264.160, 55.000], ["M7", 264.160, 75.000], ["M7", 264.160, 95.000], ["M7", 264.160, 115.000], ["M7", 264.160, 135.000], ["M7", 264.160, 155.000], ["M7", 264.160, 175.000], ["M7", 264.160, 195.000], ["M7", 264.160, 215.000], ["M7", 264.160, 235.000], ["M7", 254.160, 15.000], ["M7", 254.160, 35.000], ["M7", 254.160, 55.000], ["M7", 254.160, 75.000], ["M7", 254.160, 95.000], ["M7", 254.160, 115.000], ["M7", 254.160, 135.000], ["M7", 254.160, 155.000], ["M7", 254.160, 175.000], ["M7", 254.160, 195.000], ["M7", 254.160, 215.000], ["M7", 254.160, 235.000], ["M7", 244.160, 15.000], ["M7", 244.160, 35.000], ["M7", 244.160, 55.000], ["M7", 244.160, 75.000], ["M7", 244.160, 95.000], ["M7", 244.160, 115.000], ["M7", 244.160, 135.000], ["M7", 244.160, 155.000], ["M7", 244.160, 175.000], ["M7", 244.160, 195.000], ["M7", 244.160, 215.000], ["M7", 244.160, 235.000], ["M7", 234.160, 15.000], ["M7", 234.160, 35.000], ["M7", 234.160, 55.000], ["M7", 234.160, 75.000], ["M7", 234.160, 95.000], ["M7", 234.160, 115.000], ["M7", 234.160, 135.000], ["M7", 234.160, 155.000], ["M7", 234.160, 175.000], ["M7", 234.160, 195.000], ["M7", 234.160, 215.000], ["M7", 234.160, 235.000], ["M7", 224.160, 15.000], ["M7", 224.160, 35.000], ["M7", 224.160, 55.000], ["M7", 224.160, 75.000], ["M7", 224.160, 95.000], ["M7", 224.160, 115.000], ["M7", 224.160, 135.000], ["M7", 224.160, 155.000], ["M7", 224.160, 175.000], ["M7", 224.160, 195.000], ["M7", 224.160, 215.000], ["M7", 224.160, 235.000], ["M7", 214.160, 15.000], ["M7", 214.160, 35.000], ["M7", 214.160, 55.000], ["M7", 214.160, 75.000], ["M7", 214.160, 95.000], ["M7", 214.160, 115.000], ["M7", 214.160, 135.000], ["M7", 214.160, 155.000], ["M7", 214.160, 175.000], ["M7", 214.160, 195.000], ["M7", 214.160, 215.000], ["M7", 214.160, 235.000], ["M7", 204.160, 15.000], ["M7", 204.160, 35.000], ["M7", 204.160, 55.000], ["M7", 204.160, 75.000], ["M7", 204.160, 95.000], ["M7", 204.160, 115.000], ["M7", 204.160, 135.000], ["M7", 204.160, 155.000], ["M7", 204.160, 175.000], ["M7", 204.160, 195.000], ["M7", 204.160, 215.000], ["M7", 204.160, 235.000], ["M7", 194.160, 15.000], ["M7", 194.160, 35.000], ["M7", 194.160, 55.000], ["M7", 194.160, 75.000], ["M7", 194.160, 95.000], ["M7", 194.160, 115.000], ["M7", 194.160, 135.000], ["M7", 194.160, 155.000], ["M7", 194.160, 175.000], ["M7", 194.160, 195.000], ["M7", 194.160, 215.000], ["M7", 194.160, 235.000], ["M7", 184.160, 15.000], ["M7", 184.160, 35.000], ["M7", 184.160, 55.000], ["M7", 184.160, 75.000], ["M7", 184.160, 95.000], ["M7", 184.160, 115.000], ["M7", 184.160, 135.000], ["M7", 184.160, 155.000], ["M7", 184.160, 175.000], ["M7", 184.160, 195.000], ["M7", 184.160, 215.000], ["M7", 184.160, 235.000], ["M7", 174.160, 15.000], ["M7", 174.160, 35.000], ["M7", 174.160, 55.000], ["M7", 174.160, 75.000], ["M7", 174.160, 95.000], ["M7", 174.160, 115.000], ["M7", 174.160, 135.000], ["M7", 174.160, 155.000], ["M7", 174.160, 175.000], ["M7", 174.160, 195.000], ["M7", 174.160, 215.000], ["M7", 174.160, 235.000], ["M7", 164.160, 15.000], ["M7", 164.160, 35.000], ["M7", 164.160, 55.000], ["M7", 164.160, 75.000], ["M7", 164.160, 95.000], ["M7", 164.160, 115.000], ["M7", 164.160, 135.000], ["M7", 164.160, 155.000], ["M7", 164.160, 175.000], ["M7", 164.160, 195.000], ["M7", 164.160, 215.000], ["M7", 164.160, 235.000], ["M7", 154.160, 15.000], ["M7", 154.160, 35.000], ["M7", 154.160, 55.000], ["M7", 154.160, 75.000], ["M7", 154.160, 95.000], ["M7", 154.160, 115.000], ["M7", 154.160, 135.000], ["M7", 154.160, 155.000], ["M7", 154.160, 175.000], ["M7", 154.160, 195.000], ["M7", 154.160, 215.000], ["M7", 154.160, 235.000], ["M7", 144.160, 15.000], ["M7", 144.160, 35.000], ["M7", 144.160, 55.000], ["M7", 144.160, 75.000], ["M7", 144.160, 95.000], ["M7", 144.160, 115.000], ["M7", 144.160, 135.000], ["M7", 144.160, 155.000], ["M7", 144.160, 175.000], ["M7", 144.160, 195.000], ["M7", 144.160, 215.000], ["M7", 144.160, 235.000], ["M7", 134.160, 15.000], ["M7", 134.160, 35.000], ["M7", 134.160, 55.000], ["M7", 134.160, 75.000], ["M7", 134.160, 95.000], ["M7", 134.160, 115.000], ["M7", 134.160, 135.000], ["M7", 134.160, 155.000], ["M7", 134.160, 175.000], ["M7", 134.160, 195.000], ["M7", 134.160, 215.000], ["M7", 134.160, 235.000], ["M7", 124.160, 15.000], ["M7", 124.160, 35.000], ["M7", 124.160, 55.000], ["M7", 124.160, 75.000], ["M7", 124.160, 95.000], ["M7", 124.160, 115.000], ["M7", 124.160, 135.000], ["M7", 124.160, 155.000], ["M7", 124.160, 175.000], ["M7", 124.160, 195.000], ["M7", 124.160, 215.000], ["M7", 124.160, 235.000], ["M7", 114.160, 15.000], ["M7", 114.160, 35.000], ["M7", 114.160, 55.000], ["M7", 114.160, 75.000], ["M7", 114.160, 95.000], ["M7", 114.160, 115.000], ["M7", 114.160, 135.000], ["M7", 114.160, 155.000], ["M7", 114.160, 175.000], ["M7", 114.160, 195.000], ["M7", 114.160, 215.000], ["M7", 114.160, 235.000], ["M7", 104.160, 15.000], ["M7", 104.160, 35.000], ["M7", 104.160, 55.000], ["M7", 104.160, 75.000], ["M7", 104.160, 95.000], ["M7", 104.160, 115.000], ["M7", 104.160, 135.000], ["M7", 104.160, 155.000], ["M7", 104.160, 175.000], ["M7", 104.160, 195.000], ["M7", 104.160, 215.000], ["M7", 104.160, 235.000], ["M7", 94.160, 15.000], ["M7", 94.160, 35.000], ["M7", 94.160, 55.000], ["M7", 94.160, 75.000], ["M7", 94.160, 95.000], ["M7", 94.160, 115.000], ["M7", 94.160, 135.000], ["M7", 94.160, 155.000], ["M7", 94.160, 175.000], ["M7", 94.160, 195.000], ["M7", 94.160, 215.000], ["M7", 94.160, 235.000], ["M7", 84.160, 15.000], ["M7", 84.160, 35.000], ["M7", 84.160, 55.000], ["M7", 84.160, 75.000], ["M7", 84.160, 95.000], ["M7", 84.160, 115.000], ["M7", 84.160, 135.000], ["M7", 84.160, 155.000], ["M7", 84.160, 175.000], ["M7", 84.160, 195.000], ["M7", 84.160, 215.000], ["M7", 84.160, 235.000], ["M7", 74.160, 15.000], ["M7", 74.160, 35.000], ["M7", 74.160, 55.000], ["M7", 74.160, 75.000], ["M7", 74.160, 95.000], ["M7", 74.160, 115.000], ["M7", 74.160, 135.000], ["M7", 74.160, 155.000], ["M7", 74.160, 175.000], ["M7", 74.160, 195.000], ["M7", 74.160, 215.000], ["M7", 74.160, 235.000], ["M7", 64.160, 15.000], ["M7", 64.160, 35.000], ["M7", 64.160, 55.000], ["M7", 64.160, 75.000], ["M7", 64.160, 95.000], ["M7", 64.160, 115.000], ["M7", 64.160, 135.000], ["M7", 64.160, 155.000], ["M7", 64.160, 175.000], ["M7", 64.160, 195.000], ["M7", 64.160, 215.000], ["M7", 64.160, 235.000], ["M7", 54.160, 15.000], ["M7", 54.160, 35.000], ["M7", 54.160, 55.000], ["M7", 54.160, 75.000], ["M7", 54.160, 95.000], ["M7", 54.160, 115.000], ["M7", 54.160, 135.000], ["M7", 54.160, 155.000], ["M7", 54.160, 175.000], ["M7", 54.160, 195.000], ["M7", 54.160, 215.000], ["M7", 54.160, 235.000], ["M7", 44.160, 15.000], ["M7", 44.160, 35.000], ["M7", 44.160, 55.000], ["M7", 44.160, 75.000], ["M7", 44.160, 95.000], ["M7", 44.160, 115.000], ["M7", 44.160, 135.000], ["M7", 44.160, 155.000], ["M7", 44.160, 175.000], ["M7", 44.160, 195.000], ["M7", 44.160, 215.000], ["M7", 44.160, 235.000], ["M7", 34.160, 15.000], ["M7", 34.160, 35.000], ["M7", 34.160, 55.000], ["M7", 34.160, 75.000], ["M7", 34.160, 95.000], ["M7", 34.160, 115.000], ["M7", 34.160, 135.000], ["M7", 34.160, 155.000], ["M7", 34.160, 175.000], ["M7", 34.160, 195.000], ["M7", 34.160, 215.000], ["M7", 34.160, 235.000], ["M7", 24.160, 15.000], ["M7", 24.160, 35.000], ["M7", 24.160, 55.000], ["M7", 24.160, 75.000], ["M7", 24.160, 95.000], ["M7", 24.160, 115.000], ["M7", 24.160, 135.000], ["M7", 24.160, 155.000], ["M7", 24.160, 175.000], ["M7", 24.160, 195.000], ["M7", 24.160, 215.000], ["M7", 24.160, 235.000], ["M7", 14.160, 15.000], ["M7", 14.160, 35.000], ["M7", 14.160, 55.000], ["M7", 14.160, 75.000], ["M7", 14.160, 95.000], ["M7", 14.160, 115.000], ["M7", 14.160, 135.000], ["M7", 14.160, 155.000], ["M7", 14.160, 175.000], ["M7", 14.160, 195.000], ["M7", 14.160, 215.000], ["M7", 14.160, 235.000], ["M7", 4.160, 15.000], ["M7", 4.160, 35.000], ["M7", 4.160, 55.000], ["M7", 4.160, 75.000], ["M7", 4.160, 95.000], ["M7", 4.160, 115.000], ["M7", 4.160, 135.000], ["M7", 4.160, 155.000], ["M7", 4.160, 175.000], ["M7", 4.160, 195.000], ["M7", 4.160, 215.000], ["M7", 4.160, 235.000]]
