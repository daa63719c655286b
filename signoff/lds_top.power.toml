# Feed points under the bumps: layer, x and y in um on the net's M9 straps
[power]
sources.VDD = [
    ["M9", 33.759, 26.545],
    ["M9", 33.759, 30.545],
    ["M9", 33.759, 34.545],
    ["M9", 33.759, 38.545],
    ["M9", 27.509, 26.545],
    ["M9", 27.509, 30.545],
    ["M9", 27.509, 34.545],
    ["M9", 27.509, 38.545],
    ["M9", 21.666, 26.545],
    ["M9", 21.666, 30.545],
    ["M9", 21.666, 34.545],
    ["M9", 21.666, 38.545],
    ["M9", 133.759, 26.545],
    ["M9", 133.759, 30.545],
    ["M9", 133.759, 34.545],
    ["M9", 133.759, 38.545],
    ["M9", 127.509, 26.545],
    ["M9", 127.509, 30.545],
    ["M9", 127.509, 34.545],
    ["M9", 127.509, 38.545],
    ["M9", 121.666, 26.545],
    ["M9", 121.666, 30.545],
    ["M9", 121.666, 34.545],
    ["M9", 121.666, 38.545],
    ["M9", 233.759, 26.545],
    ["M9", 233.759, 30.545],
    ["M9", 233.759, 34.545],
    ["M9", 233.759, 38.545],
    ["M9", 227.509, 26.545],
    ["M9", 227.509, 30.545],
    ["M9", 227.509, 34.545],
    ["M9", 227.509, 38.545],
    ["M9", 221.666, 26.545],
    ["M9", 221.666, 30.545],
    ["M9", 221.666, 34.545],
    ["M9", 221.666, 38.545],
    ["M9", 333.759, 26.545],
    ["M9", 333.759, 30.545],
    ["M9", 333.759, 34.545],
    ["M9", 333.759, 38.545],
    ["M9", 327.509, 26.545],
    ["M9", 327.509, 30.545],
    ["M9", 327.509, 34.545],
    ["M9", 327.509, 38.545],
    ["M9", 321.666, 26.545],
    ["M9", 321.666, 30.545],
    ["M9", 321.666, 34.545],
    ["M9", 321.666, 38.545],
    ["M9", 433.759, 26.545],
    ["M9", 433.759, 30.545],
    ["M9", 433.759, 34.545],
    ["M9", 433.759, 38.545],
    ["M9", 427.509, 26.545],
    ["M9", 427.509, 30.545],
    ["M9", 427.509, 34.545],
    ["M9", 427.509, 38.545],
    ["M9", 421.666, 26.545],
    ["M9", 421.666, 30.545],
    ["M9", 421.666, 34.545],
    ["M9", 421.666, 38.545],
    ["M9", 533.759, 26.545],
    ["M9", 533.759, 30.545],
    ["M9", 533.759, 34.545],
    ["M9", 533.759, 38.545],
    ["M9", 527.509, 26.545],
    ["M9", 527.509, 30.545],
    ["M9", 527.509, 34.545],
    ["M9", 527.509, 38.545],
    ["M9", 521.666, 26.545],
    ["M9", 521.666, 30.545],
    ["M9", 521.666, 34.545],
    ["M9", 521.666, 38.545],
    ["M9", 83.759, 76.545],
    ["M9", 83.759, 80.545],
    ["M9", 83.759, 84.545],
    ["M9", 83.759, 88.545],
    ["M9", 77.509, 76.545],
    ["M9", 77.509, 80.545],
    ["M9", 77.509, 84.545],
    ["M9", 77.509, 88.545],
    ["M9", 71.666, 76.545],
    ["M9", 71.666, 80.545],
    ["M9", 71.666, 84.545],
    ["M9", 71.666, 88.545],
    ["M9", 183.759, 76.545],
    ["M9", 183.759, 80.545],
    ["M9", 183.759, 84.545],
    ["M9", 183.759, 88.545],
    ["M9", 177.509, 76.545],
    ["M9", 177.509, 80.545],
    ["M9", 177.509, 84.545],
    ["M9", 177.509, 88.545],
    ["M9", 171.666, 76.545],
    ["M9", 171.666, 80.545],
    ["M9", 171.666, 84.545],
    ["M9", 171.666, 88.545],
    ["M9", 283.759, 76.545],
    ["M9", 283.759, 80.545],
    ["M9", 283.759, 84.545],
    ["M9", 283.759, 88.545],
    ["M9", 277.509, 76.545],
    ["M9", 277.509, 80.545],
    ["M9", 277.509, 84.545],
    ["M9", 277.509, 88.545],
    ["M9", 271.666, 76.545],
    ["M9", 271.666, 80.545],
    ["M9", 271.666, 84.545],
    ["M9", 271.666, 88.545],
    ["M9", 383.759, 76.545],
    ["M9", 383.759, 80.545],
    ["M9", 383.759, 84.545],
    ["M9", 383.759, 88.545],
    ["M9", 377.509, 76.545],
    ["M9", 377.509, 80.545],
    ["M9", 377.509, 84.545],
    ["M9", 377.509, 88.545],
    ["M9", 371.666, 76.545],
    ["M9", 371.666, 80.545],
    ["M9", 371.666, 84.545],
    ["M9", 371.666, 88.545],
    ["M9", 483.759, 76.545],
    ["M9", 483.759, 80.545],
    ["M9", 483.759, 84.545],
    ["M9", 483.759, 88.545],
    ["M9", 477.509, 76.545],
    ["M9", 477.509, 80.545],
    ["M9", 477.509, 84.545],
    ["M9", 477.509, 88.545],
    ["M9", 471.666, 76.545],
    ["M9", 471.666, 80.545],
    ["M9", 471.666, 84.545],
    ["M9", 471.666, 88.545],
    ["M9", 33.759, 126.545],
    ["M9", 33.759, 130.545],
    ["M9", 33.759, 134.545],
    ["M9", 33.759, 138.545],
    ["M9", 27.509, 126.545],
    ["M9", 27.509, 130.545],
    ["M9", 27.509, 134.545],
    ["M9", 27.509, 138.545],
    ["M9", 21.666, 126.545],
    ["M9", 21.666, 130.545],
    ["M9", 21.666, 134.545],
    ["M9", 21.666, 138.545],
    ["M9", 133.759, 126.545],
    ["M9", 133.759, 130.545],
    ["M9", 133.759, 134.545],
    ["M9", 133.759, 138.545],
    ["M9", 127.509, 126.545],
    ["M9", 127.509, 130.545],
    ["M9", 127.509, 134.545],
    ["M9", 127.509, 138.545],
    ["M9", 121.666, 126.545],
    ["M9", 121.666, 130.545],
    ["M9", 121.666, 134.545],
    ["M9", 121.666, 138.545],
    ["M9", 233.759, 126.545],
    ["M9", 233.759, 130.545],
    ["M9", 233.759, 134.545],
    ["M9", 233.759, 138.545],
    ["M9", 227.509, 126.545],
    ["M9", 227.509, 130.545],
    ["M9", 227.509, 134.545],
    ["M9", 227.509, 138.545],
    ["M9", 221.666, 126.545],
    ["M9", 221.666, 130.545],
    ["M9", 221.666, 134.545],
    ["M9", 221.666, 138.545],
    ["M9", 333.759, 126.545],
    ["M9", 333.759, 130.545],
    ["M9", 333.759, 134.545],
    ["M9", 333.759, 138.545],
    ["M9", 327.509, 126.545],
    ["M9", 327.509, 130.545],
    ["M9", 327.509, 134.545],
    ["M9", 327.509, 138.545],
    ["M9", 321.666, 126.545],
    ["M9", 321.666, 130.545],
    ["M9", 321.666, 134.545],
    ["M9", 321.666, 138.545],
    ["M9", 433.759, 126.545],
    ["M9", 433.759, 130.545],
    ["M9", 433.759, 134.545],
    ["M9", 433.759, 138.545],
    ["M9", 427.509, 126.545],
    ["M9", 427.509, 130.545],
    ["M9", 427.509, 134.545],
    ["M9", 427.509, 138.545],
    ["M9", 421.666, 126.545],
    ["M9", 421.666, 130.545],
    ["M9", 421.666, 134.545],
    ["M9", 421.666, 138.545],
    ["M9", 533.759, 126.545],
    ["M9", 533.759, 130.545],
    ["M9", 533.759, 134.545],
    ["M9", 533.759, 138.545],
    ["M9", 527.509, 126.545],
    ["M9", 527.509, 130.545],
    ["M9", 527.509, 134.545],
    ["M9", 527.509, 138.545],
    ["M9", 521.666, 126.545],
    ["M9", 521.666, 130.545],
    ["M9", 521.666, 134.545],
    ["M9", 521.666, 138.545],
    ["M9", 83.759, 176.545],
    ["M9", 83.759, 180.545],
    ["M9", 83.759, 184.545],
    ["M9", 83.759, 188.545],
    ["M9", 77.509, 176.545],
    ["M9", 77.509, 180.545],
    ["M9", 77.509, 184.545],
    ["M9", 77.509, 188.545],
    ["M9", 71.666, 176.545],
    ["M9", 71.666, 180.545],
    ["M9", 71.666, 184.545],
    ["M9", 71.666, 188.545],
    ["M9", 183.759, 176.545],
    ["M9", 183.759, 180.545],
    ["M9", 183.759, 184.545],
    ["M9", 183.759, 188.545],
    ["M9", 177.509, 176.545],
    ["M9", 177.509, 180.545],
    ["M9", 177.509, 184.545],
    ["M9", 177.509, 188.545],
    ["M9", 171.666, 176.545],
    ["M9", 171.666, 180.545],
    ["M9", 171.666, 184.545],
    ["M9", 171.666, 188.545],
    ["M9", 283.759, 176.545],
    ["M9", 283.759, 180.545],
    ["M9", 283.759, 184.545],
    ["M9", 283.759, 188.545],
    ["M9", 277.509, 176.545],
    ["M9", 277.509, 180.545],
    ["M9", 277.509, 184.545],
    ["M9", 277.509, 188.545],
    ["M9", 271.666, 176.545],
    ["M9", 271.666, 180.545],
    ["M9", 271.666, 184.545],
    ["M9", 271.666, 188.545],
    ["M9", 383.759, 176.545],
    ["M9", 383.759, 180.545],
    ["M9", 383.759, 184.545],
    ["M9", 383.759, 188.545],
    ["M9", 377.509, 176.545],
    ["M9", 377.509, 180.545],
    ["M9", 377.509, 184.545],
    ["M9", 377.509, 188.545],
    ["M9", 371.666, 176.545],
    ["M9", 371.666, 180.545],
    ["M9", 371.666, 184.545],
    ["M9", 371.666, 188.545],
    ["M9", 483.759, 176.545],
    ["M9", 483.759, 180.545],
    ["M9", 483.759, 184.545],
    ["M9", 483.759, 188.545],
    ["M9", 477.509, 176.545],
    ["M9", 477.509, 180.545],
    ["M9", 477.509, 184.545],
    ["M9", 477.509, 188.545],
    ["M9", 471.666, 176.545],
    ["M9", 471.666, 180.545],
    ["M9", 471.666, 184.545],
    ["M9", 471.666, 188.545],
    ["M9", 33.759, 226.545],
    ["M9", 33.759, 230.545],
    ["M9", 33.759, 234.545],
    ["M9", 33.759, 238.545],
    ["M9", 27.509, 226.545],
    ["M9", 27.509, 230.545],
    ["M9", 27.509, 234.545],
    ["M9", 27.509, 238.545],
    ["M9", 21.666, 226.545],
    ["M9", 21.666, 230.545],
    ["M9", 21.666, 234.545],
    ["M9", 21.666, 238.545],
    ["M9", 133.759, 226.545],
    ["M9", 133.759, 230.545],
    ["M9", 133.759, 234.545],
    ["M9", 133.759, 238.545],
    ["M9", 127.509, 226.545],
    ["M9", 127.509, 230.545],
    ["M9", 127.509, 234.545],
    ["M9", 127.509, 238.545],
    ["M9", 121.666, 226.545],
    ["M9", 121.666, 230.545],
    ["M9", 121.666, 234.545],
    ["M9", 121.666, 238.545],
    ["M9", 233.759, 226.545],
    ["M9", 233.759, 230.545],
    ["M9", 233.759, 234.545],
    ["M9", 233.759, 238.545],
    ["M9", 227.509, 226.545],
    ["M9", 227.509, 230.545],
    ["M9", 227.509, 234.545],
    ["M9", 227.509, 238.545],
    ["M9", 221.666, 226.545],
    ["M9", 221.666, 230.545],
    ["M9", 221.666, 234.545],
    ["M9", 221.666, 238.545],
    ["M9", 333.759, 226.545],
    ["M9", 333.759, 230.545],
    ["M9", 333.759, 234.545],
    ["M9", 333.759, 238.545],
    ["M9", 327.509, 226.545],
    ["M9", 327.509, 230.545],
    ["M9", 327.509, 234.545],
    ["M9", 327.509, 238.545],
    ["M9", 321.666, 226.545],
    ["M9", 321.666, 230.545],
    ["M9", 321.666, 234.545],
    ["M9", 321.666, 238.545],
    ["M9", 433.759, 226.545],
    ["M9", 433.759, 230.545],
    ["M9", 433.759, 234.545],
    ["M9", 433.759, 238.545],
    ["M9", 427.509, 226.545],
    ["M9", 427.509, 230.545],
    ["M9", 427.509, 234.545],
    ["M9", 427.509, 238.545],
    ["M9", 421.666, 226.545],
    ["M9", 421.666, 230.545],
    ["M9", 421.666, 234.545],
    ["M9", 421.666, 238.545],
    ["M9", 533.759, 226.545],
    ["M9", 533.759, 230.545],
    ["M9", 533.759, 234.545],
    ["M9", 533.759, 238.545],
    ["M9", 527.509, 226.545],
    ["M9", 527.509, 230.545],
    ["M9", 527.509, 234.545],
    ["M9", 527.509, 238.545],
    ["M9", 521.666, 226.545],
    ["M9", 521.666, 230.545],
    ["M9", 521.666, 234.545],
    ["M9", 521.666, 238.545],
    ["M9", 83.759, 276.545],
    ["M9", 83.759, 280.545],
    ["M9", 83.759, 284.545],
    ["M9", 83.759, 288.545],
    ["M9", 77.509, 276.545],
    ["M9", 77.509, 280.545],
    ["M9", 77.509, 284.545],
    ["M9", 77.509, 288.545],
    ["M9", 71.666, 276.545],
    ["M9", 71.666, 280.545],
    ["M9", 71.666, 284.545],
    ["M9", 71.666, 288.545],
    ["M9", 183.759, 276.545],
    ["M9", 183.759, 280.545],
    ["M9", 183.759, 284.545],
    ["M9", 183.759, 288.545],
    ["M9", 177.509, 276.545],
    ["M9", 177.509, 280.545],
    ["M9", 177.509, 284.545],
    ["M9", 177.509, 288.545],
    ["M9", 171.666, 276.545],
    ["M9", 171.666, 280.545],
    ["M9", 171.666, 284.545],
    ["M9", 171.666, 288.545],
    ["M9", 283.759, 276.545],
    ["M9", 283.759, 280.545],
    ["M9", 283.759, 284.545],
    ["M9", 283.759, 288.545],
    ["M9", 277.509, 276.545],
    ["M9", 277.509, 280.545],
    ["M9", 277.509, 284.545],
    ["M9", 277.509, 288.545],
    ["M9", 271.666, 276.545],
    ["M9", 271.666, 280.545],
    ["M9", 271.666, 284.545],
    ["M9", 271.666, 288.545],
    ["M9", 383.759, 276.545],
    ["M9", 383.759, 280.545],
    ["M9", 383.759, 284.545],
    ["M9", 383.759, 288.545],
    ["M9", 377.509, 276.545],
    ["M9", 377.509, 280.545],
    ["M9", 377.509, 284.545],
    ["M9", 377.509, 288.545],
    ["M9", 371.666, 276.545],
    ["M9", 371.666, 280.545],
    ["M9", 371.666, 284.545],
    ["M9", 371.666, 288.545],
    ["M9", 483.759, 276.545],
    ["M9", 483.759, 280.545],
    ["M9", 483.759, 284.545],
    ["M9", 483.759, 288.545],
    ["M9", 477.509, 276.545],
    ["M9", 477.509, 280.545],
    ["M9", 477.509, 284.545],
    ["M9", 477.509, 288.545],
    ["M9", 471.666, 276.545],
    ["M9", 471.666, 280.545],
    ["M9", 471.666, 284.545],
    ["M9", 471.666, 288.545]
]
sources.VSS = [
    ["M9", 86.478, 26.545],
    ["M9", 86.478, 30.545],
    ["M9", 86.478, 34.545],
    ["M9", 86.478, 38.545],
    ["M9", 80.634, 26.545],
    ["M9", 80.634, 30.545],
    ["M9", 80.634, 34.545],
    ["M9", 80.634, 38.545],
    ["M9", 74.384, 26.545],
    ["M9", 74.384, 30.545],
    ["M9", 74.384, 34.545],
    ["M9", 74.384, 38.545],
    ["M9", 186.478, 26.545],
    ["M9", 186.478, 30.545],
    ["M9", 186.478, 34.545],
    ["M9", 186.478, 38.545],
    ["M9", 180.634, 26.545],
    ["M9", 180.634, 30.545],
    ["M9", 180.634, 34.545],
    ["M9", 180.634, 38.545],
    ["M9", 174.384, 26.545],
    ["M9", 174.384, 30.545],
    ["M9", 174.384, 34.545],
    ["M9", 174.384, 38.545],
    ["M9", 286.478, 26.545],
    ["M9", 286.478, 30.545],
    ["M9", 286.478, 34.545],
    ["M9", 286.478, 38.545],
    ["M9", 280.634, 26.545],
    ["M9", 280.634, 30.545],
    ["M9", 280.634, 34.545],
    ["M9", 280.634, 38.545],
    ["M9", 274.384, 26.545],
    ["M9", 274.384, 30.545],
    ["M9", 274.384, 34.545],
    ["M9", 274.384, 38.545],
    ["M9", 386.478, 26.545],
    ["M9", 386.478, 30.545],
    ["M9", 386.478, 34.545],
    ["M9", 386.478, 38.545],
    ["M9", 380.634, 26.545],
    ["M9", 380.634, 30.545],
    ["M9", 380.634, 34.545],
    ["M9", 380.634, 38.545],
    ["M9", 374.384, 26.545],
    ["M9", 374.384, 30.545],
    ["M9", 374.384, 34.545],
    ["M9", 374.384, 38.545],
    ["M9", 486.478, 26.545],
    ["M9", 486.478, 30.545],
    ["M9", 486.478, 34.545],
    ["M9", 486.478, 38.545],
    ["M9", 480.634, 26.545],
    ["M9", 480.634, 30.545],
    ["M9", 480.634, 34.545],
    ["M9", 480.634, 38.545],
    ["M9", 474.384, 26.545],
    ["M9", 474.384, 30.545],
    ["M9", 474.384, 34.545],
    ["M9", 474.384, 38.545],
    ["M9", 36.478, 76.545],
    ["M9", 36.478, 80.545],
    ["M9", 36.478, 84.545],
    ["M9", 36.478, 88.545],
    ["M9", 30.634, 76.545],
    ["M9", 30.634, 80.545],
    ["M9", 30.634, 84.545],
    ["M9", 30.634, 88.545],
    ["M9", 24.384, 76.545],
    ["M9", 24.384, 80.545],
    ["M9", 24.384, 84.545],
    ["M9", 24.384, 88.545],
    ["M9", 136.478, 76.545],
    ["M9", 136.478, 80.545],
    ["M9", 136.478, 84.545],
    ["M9", 136.478, 88.545],
    ["M9", 130.634, 76.545],
    ["M9", 130.634, 80.545],
    ["M9", 130.634, 84.545],
    ["M9", 130.634, 88.545],
    ["M9", 124.384, 76.545],
    ["M9", 124.384, 80.545],
    ["M9", 124.384, 84.545],
    ["M9", 124.384, 88.545],
    ["M9", 236.478, 76.545],
    ["M9", 236.478, 80.545],
    ["M9", 236.478, 84.545],
    ["M9", 236.478, 88.545],
    ["M9", 230.634, 76.545],
    ["M9", 230.634, 80.545],
    ["M9", 230.634, 84.545],
    ["M9", 230.634, 88.545],
    ["M9", 224.384, 76.545],
    ["M9", 224.384, 80.545],
    ["M9", 224.384, 84.545],
    ["M9", 224.384, 88.545],
    ["M9", 336.478, 76.545],
    ["M9", 336.478, 80.545],
    ["M9", 336.478, 84.545],
    ["M9", 336.478, 88.545],
    ["M9", 330.634, 76.545],
    ["M9", 330.634, 80.545],
    ["M9", 330.634, 84.545],
    ["M9", 330.634, 88.545],
    ["M9", 324.384, 76.545],
    ["M9", 324.384, 80.545],
    ["M9", 324.384, 84.545],
    ["M9", 324.384, 88.545],
    ["M9", 436.478, 76.545],
    ["M9", 436.478, 80.545],
    ["M9", 436.478, 84.545],
    ["M9", 436.478, 88.545],
    ["M9", 430.634, 76.545],
    ["M9", 430.634, 80.545],
    ["M9", 430.634, 84.545],
    ["M9", 430.634, 88.545],
    ["M9", 424.384, 76.545],
    ["M9", 424.384, 80.545],
    ["M9", 424.384, 84.545],
    ["M9", 424.384, 88.545],
    ["M9", 536.478, 76.545],
    ["M9", 536.478, 80.545],
    ["M9", 536.478, 84.545],
    ["M9", 536.478, 88.545],
    ["M9", 530.634, 76.545],
    ["M9", 530.634, 80.545],
    ["M9", 530.634, 84.545],
    ["M9", 530.634, 88.545],
    ["M9", 524.384, 76.545],
    ["M9", 524.384, 80.545],
    ["M9", 524.384, 84.545],
    ["M9", 524.384, 88.545],
    ["M9", 86.478, 126.545],
    ["M9", 86.478, 130.545],
    ["M9", 86.478, 134.545],
    ["M9", 86.478, 138.545],
    ["M9", 80.634, 126.545],
    ["M9", 80.634, 130.545],
    ["M9", 80.634, 134.545],
    ["M9", 80.634, 138.545],
    ["M9", 74.384, 126.545],
    ["M9", 74.384, 130.545],
    ["M9", 74.384, 134.545],
    ["M9", 74.384, 138.545],
    ["M9", 186.478, 126.545],
    ["M9", 186.478, 130.545],
    ["M9", 186.478, 134.545],
    ["M9", 186.478, 138.545],
    ["M9", 180.634, 126.545],
    ["M9", 180.634, 130.545],
    ["M9", 180.634, 134.545],
    ["M9", 180.634, 138.545],
    ["M9", 174.384, 126.545],
    ["M9", 174.384, 130.545],
    ["M9", 174.384, 134.545],
    ["M9", 174.384, 138.545],
    ["M9", 286.478, 126.545],
    ["M9", 286.478, 130.545],
    ["M9", 286.478, 134.545],
    ["M9", 286.478, 138.545],
    ["M9", 280.634, 126.545],
    ["M9", 280.634, 130.545],
    ["M9", 280.634, 134.545],
    ["M9", 280.634, 138.545],
    ["M9", 274.384, 126.545],
    ["M9", 274.384, 130.545],
    ["M9", 274.384, 134.545],
    ["M9", 274.384, 138.545],
    ["M9", 386.478, 126.545],
    ["M9", 386.478, 130.545],
    ["M9", 386.478, 134.545],
    ["M9", 386.478, 138.545],
    ["M9", 380.634, 126.545],
    ["M9", 380.634, 130.545],
    ["M9", 380.634, 134.545],
    ["M9", 380.634, 138.545],
    ["M9", 374.384, 126.545],
    ["M9", 374.384, 130.545],
    ["M9", 374.384, 134.545],
    ["M9", 374.384, 138.545],
    ["M9", 486.478, 126.545],
    ["M9", 486.478, 130.545],
    ["M9", 486.478, 134.545],
    ["M9", 486.478, 138.545],
    ["M9", 480.634, 126.545],
    ["M9", 480.634, 130.545],
    ["M9", 480.634, 134.545],
    ["M9", 480.634, 138.545],
    ["M9", 474.384, 126.545],
    ["M9", 474.384, 130.545],
    ["M9", 474.384, 134.545],
    ["M9", 474.384, 138.545],
    ["M9", 36.478, 176.545],
    ["M9", 36.478, 180.545],
    ["M9", 36.478, 184.545],
    ["M9", 36.478, 188.545],
    ["M9", 30.634, 176.545],
    ["M9", 30.634, 180.545],
    ["M9", 30.634, 184.545],
    ["M9", 30.634, 188.545],
    ["M9", 24.384, 176.545],
    ["M9", 24.384, 180.545],
    ["M9", 24.384, 184.545],
    ["M9", 24.384, 188.545],
    ["M9", 136.478, 176.545],
    ["M9", 136.478, 180.545],
    ["M9", 136.478, 184.545],
    ["M9", 136.478, 188.545],
    ["M9", 130.634, 176.545],
    ["M9", 130.634, 180.545],
    ["M9", 130.634, 184.545],
    ["M9", 130.634, 188.545],
    ["M9", 124.384, 176.545],
    ["M9", 124.384, 180.545],
    ["M9", 124.384, 184.545],
    ["M9", 124.384, 188.545],
    ["M9", 236.478, 176.545],
    ["M9", 236.478, 180.545],
    ["M9", 236.478, 184.545],
    ["M9", 236.478, 188.545],
    ["M9", 230.634, 176.545],
    ["M9", 230.634, 180.545],
    ["M9", 230.634, 184.545],
    ["M9", 230.634, 188.545],
    ["M9", 224.384, 176.545],
    ["M9", 224.384, 180.545],
    ["M9", 224.384, 184.545],
    ["M9", 224.384, 188.545],
    ["M9", 336.478, 176.545],
    ["M9", 336.478, 180.545],
    ["M9", 336.478, 184.545],
    ["M9", 336.478, 188.545],
    ["M9", 330.634, 176.545],
    ["M9", 330.634, 180.545],
    ["M9", 330.634, 184.545],
    ["M9", 330.634, 188.545],
    ["M9", 324.384, 176.545],
    ["M9", 324.384, 180.545],
    ["M9", 324.384, 184.545],
    ["M9", 324.384, 188.545],
    ["M9", 436.478, 176.545],
    ["M9", 436.478, 180.545],
    ["M9", 436.478, 184.545],
    ["M9", 436.478, 188.545],
    ["M9", 430.634, 176.545],
    ["M9", 430.634, 180.545],
    ["M9", 430.634, 184.545],
    ["M9", 430.634, 188.545],
    ["M9", 424.384, 176.545],
    ["M9", 424.384, 180.545],
    ["M9", 424.384, 184.545],
    ["M9", 424.384, 188.545],
    ["M9", 536.478, 176.545],
    ["M9", 536.478, 180.545],
    ["M9", 536.478, 184.545],
    ["M9", 536.478, 188.545],
    ["M9", 530.634, 176.545],
    ["M9", 530.634, 180.545],
    ["M9", 530.634, 184.545],
    ["M9", 530.634, 188.545],
    ["M9", 524.384, 176.545],
    ["M9", 524.384, 180.545],
    ["M9", 524.384, 184.545],
    ["M9", 524.384, 188.545],
    ["M9", 86.478, 226.545],
    ["M9", 86.478, 230.545],
    ["M9", 86.478, 234.545],
    ["M9", 86.478, 238.545],
    ["M9", 80.634, 226.545],
    ["M9", 80.634, 230.545],
    ["M9", 80.634, 234.545],
    ["M9", 80.634, 238.545],
    ["M9", 74.384, 226.545],
    ["M9", 74.384, 230.545],
    ["M9", 74.384, 234.545],
    ["M9", 74.384, 238.545],
    ["M9", 186.478, 226.545],
    ["M9", 186.478, 230.545],
    ["M9", 186.478, 234.545],
    ["M9", 186.478, 238.545],
    ["M9", 180.634, 226.545],
    ["M9", 180.634, 230.545],
    ["M9", 180.634, 234.545],
    ["M9", 180.634, 238.545],
    ["M9", 174.384, 226.545],
    ["M9", 174.384, 230.545],
    ["M9", 174.384, 234.545],
    ["M9", 174.384, 238.545],
    ["M9", 286.478, 226.545],
    ["M9", 286.478, 230.545],
    ["M9", 286.478, 234.545],
    ["M9", 286.478, 238.545],
    ["M9", 280.634, 226.545],
    ["M9", 280.634, 230.545],
    ["M9", 280.634, 234.545],
    ["M9", 280.634, 238.545],
    ["M9", 274.384, 226.545],
    ["M9", 274.384, 230.545],
    ["M9", 274.384, 234.545],
    ["M9", 274.384, 238.545],
    ["M9", 386.478, 226.545],
    ["M9", 386.478, 230.545],
    ["M9", 386.478, 234.545],
    ["M9", 386.478, 238.545],
    ["M9", 380.634, 226.545],
    ["M9", 380.634, 230.545],
    ["M9", 380.634, 234.545],
    ["M9", 380.634, 238.545],
    ["M9", 374.384, 226.545],
    ["M9", 374.384, 230.545],
    ["M9", 374.384, 234.545],
    ["M9", 374.384, 238.545],
    ["M9", 486.478, 226.545],
    ["M9", 486.478, 230.545],
    ["M9", 486.478, 234.545],
    ["M9", 486.478, 238.545],
    ["M9", 480.634, 226.545],
    ["M9", 480.634, 230.545],
    ["M9", 480.634, 234.545],
    ["M9", 480.634, 238.545],
    ["M9", 474.384, 226.545],
    ["M9", 474.384, 230.545],
    ["M9", 474.384, 234.545],
    ["M9", 474.384, 238.545],
    ["M9", 36.478, 276.545],
    ["M9", 36.478, 280.545],
    ["M9", 36.478, 284.545],
    ["M9", 36.478, 288.545],
    ["M9", 30.634, 276.545],
    ["M9", 30.634, 280.545],
    ["M9", 30.634, 284.545],
    ["M9", 30.634, 288.545],
    ["M9", 24.384, 276.545],
    ["M9", 24.384, 280.545],
    ["M9", 24.384, 284.545],
    ["M9", 24.384, 288.545],
    ["M9", 136.478, 276.545],
    ["M9", 136.478, 280.545],
    ["M9", 136.478, 284.545],
    ["M9", 136.478, 288.545],
    ["M9", 130.634, 276.545],
    ["M9", 130.634, 280.545],
    ["M9", 130.634, 284.545],
    ["M9", 130.634, 288.545],
    ["M9", 124.384, 276.545],
    ["M9", 124.384, 280.545],
    ["M9", 124.384, 284.545],
    ["M9", 124.384, 288.545],
    ["M9", 236.478, 276.545],
    ["M9", 236.478, 280.545],
    ["M9", 236.478, 284.545],
    ["M9", 236.478, 288.545],
    ["M9", 230.634, 276.545],
    ["M9", 230.634, 280.545],
    ["M9", 230.634, 284.545],
    ["M9", 230.634, 288.545],
    ["M9", 224.384, 276.545],
    ["M9", 224.384, 280.545],
    ["M9", 224.384, 284.545],
    ["M9", 224.384, 288.545],
    ["M9", 336.478, 276.545],
    ["M9", 336.478, 280.545],
    ["M9", 336.478, 284.545],
    ["M9", 336.478, 288.545],
    ["M9", 330.634, 276.545],
    ["M9", 330.634, 280.545],
    ["M9", 330.634, 284.545],
    ["M9", 330.634, 288.545],
    ["M9", 324.384, 276.545],
    ["M9", 324.384, 280.545],
    ["M9", 324.384, 284.545],
    ["M9", 324.384, 288.545],
    ["M9", 436.478, 276.545],
    ["M9", 436.478, 280.545],
    ["M9", 436.478, 284.545],
    ["M9", 436.478, 288.545],
    ["M9", 430.634, 276.545],
    ["M9", 430.634, 280.545],
    ["M9", 430.634, 284.545],
    ["M9", 430.634, 288.545],
    ["M9", 424.384, 276.545],
    ["M9", 424.384, 280.545],
    ["M9", 424.384, 284.545],
    ["M9", 424.384, 288.545],
    ["M9", 536.478, 276.545],
    ["M9", 536.478, 280.545],
    ["M9", 536.478, 284.545],
    ["M9", 536.478, 288.545],
    ["M9", 530.634, 276.545],
    ["M9", 530.634, 280.545],
    ["M9", 530.634, 284.545],
    ["M9", 530.634, 288.545],
    ["M9", 524.384, 276.545],
    ["M9", 524.384, 280.545],
    ["M9", 524.384, 284.545],
    ["M9", 524.384, 288.545]
]
