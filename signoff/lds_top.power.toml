# Feed points under the bumps: layer, x and y in um on the net's M9 straps
[power]
sources.VDD = [
    ["M9", 33.759, 20.605],
    ["M9", 33.759, 24.605],
    ["M9", 33.759, 28.605],
    ["M9", 33.759, 32.605],
    ["M9", 27.509, 20.605],
    ["M9", 27.509, 24.605],
    ["M9", 27.509, 28.605],
    ["M9", 27.509, 32.605],
    ["M9", 21.666, 20.605],
    ["M9", 21.666, 24.605],
    ["M9", 21.666, 28.605],
    ["M9", 21.666, 32.605],
    ["M9", 133.759, 20.605],
    ["M9", 133.759, 24.605],
    ["M9", 133.759, 28.605],
    ["M9", 133.759, 32.605],
    ["M9", 127.509, 20.605],
    ["M9", 127.509, 24.605],
    ["M9", 127.509, 28.605],
    ["M9", 127.509, 32.605],
    ["M9", 121.666, 20.605],
    ["M9", 121.666, 24.605],
    ["M9", 121.666, 28.605],
    ["M9", 121.666, 32.605],
    ["M9", 233.759, 20.605],
    ["M9", 233.759, 24.605],
    ["M9", 233.759, 28.605],
    ["M9", 233.759, 32.605],
    ["M9", 227.509, 20.605],
    ["M9", 227.509, 24.605],
    ["M9", 227.509, 28.605],
    ["M9", 227.509, 32.605],
    ["M9", 221.666, 20.605],
    ["M9", 221.666, 24.605],
    ["M9", 221.666, 28.605],
    ["M9", 221.666, 32.605],
    ["M9", 333.759, 20.605],
    ["M9", 333.759, 24.605],
    ["M9", 333.759, 28.605],
    ["M9", 333.759, 32.605],
    ["M9", 327.509, 20.605],
    ["M9", 327.509, 24.605],
    ["M9", 327.509, 28.605],
    ["M9", 327.509, 32.605],
    ["M9", 321.666, 20.605],
    ["M9", 321.666, 24.605],
    ["M9", 321.666, 28.605],
    ["M9", 321.666, 32.605],
    ["M9", 433.759, 20.605],
    ["M9", 433.759, 24.605],
    ["M9", 433.759, 28.605],
    ["M9", 433.759, 32.605],
    ["M9", 427.509, 20.605],
    ["M9", 427.509, 24.605],
    ["M9", 427.509, 28.605],
    ["M9", 427.509, 32.605],
    ["M9", 421.666, 20.605],
    ["M9", 421.666, 24.605],
    ["M9", 421.666, 28.605],
    ["M9", 421.666, 32.605],
    ["M9", 533.759, 20.605],
    ["M9", 533.759, 24.605],
    ["M9", 533.759, 28.605],
    ["M9", 533.759, 32.605],
    ["M9", 527.509, 20.605],
    ["M9", 527.509, 24.605],
    ["M9", 527.509, 28.605],
    ["M9", 527.509, 32.605],
    ["M9", 521.666, 20.605],
    ["M9", 521.666, 24.605],
    ["M9", 521.666, 28.605],
    ["M9", 521.666, 32.605],
    ["M9", 83.759, 70.605],
    ["M9", 83.759, 74.605],
    ["M9", 83.759, 78.605],
    ["M9", 83.759, 82.605],
    ["M9", 77.509, 70.605],
    ["M9", 77.509, 74.605],
    ["M9", 77.509, 78.605],
    ["M9", 77.509, 82.605],
    ["M9", 71.666, 70.605],
    ["M9", 71.666, 74.605],
    ["M9", 71.666, 78.605],
    ["M9", 71.666, 82.605],
    ["M9", 183.759, 70.605],
    ["M9", 183.759, 74.605],
    ["M9", 183.759, 78.605],
    ["M9", 183.759, 82.605],
    ["M9", 177.509, 70.605],
    ["M9", 177.509, 74.605],
    ["M9", 177.509, 78.605],
    ["M9", 177.509, 82.605],
    ["M9", 171.666, 70.605],
    ["M9", 171.666, 74.605],
    ["M9", 171.666, 78.605],
    ["M9", 171.666, 82.605],
    ["M9", 283.759, 70.605],
    ["M9", 283.759, 74.605],
    ["M9", 283.759, 78.605],
    ["M9", 283.759, 82.605],
    ["M9", 277.509, 70.605],
    ["M9", 277.509, 74.605],
    ["M9", 277.509, 78.605],
    ["M9", 277.509, 82.605],
    ["M9", 271.666, 70.605],
    ["M9", 271.666, 74.605],
    ["M9", 271.666, 78.605],
    ["M9", 271.666, 82.605],
    ["M9", 383.759, 70.605],
    ["M9", 383.759, 74.605],
    ["M9", 383.759, 78.605],
    ["M9", 383.759, 82.605],
    ["M9", 377.509, 70.605],
    ["M9", 377.509, 74.605],
    ["M9", 377.509, 78.605],
    ["M9", 377.509, 82.605],
    ["M9", 371.666, 70.605],
    ["M9", 371.666, 74.605],
    ["M9", 371.666, 78.605],
    ["M9", 371.666, 82.605],
    ["M9", 483.759, 70.605],
    ["M9", 483.759, 74.605],
    ["M9", 483.759, 78.605],
    ["M9", 483.759, 82.605],
    ["M9", 477.509, 70.605],
    ["M9", 477.509, 74.605],
    ["M9", 477.509, 78.605],
    ["M9", 477.509, 82.605],
    ["M9", 471.666, 70.605],
    ["M9", 471.666, 74.605],
    ["M9", 471.666, 78.605],
    ["M9", 471.666, 82.605],
    ["M9", 33.759, 120.605],
    ["M9", 33.759, 124.605],
    ["M9", 33.759, 128.605],
    ["M9", 33.759, 132.605],
    ["M9", 27.509, 120.605],
    ["M9", 27.509, 124.605],
    ["M9", 27.509, 128.605],
    ["M9", 27.509, 132.605],
    ["M9", 21.666, 120.605],
    ["M9", 21.666, 124.605],
    ["M9", 21.666, 128.605],
    ["M9", 21.666, 132.605],
    ["M9", 133.759, 120.605],
    ["M9", 133.759, 124.605],
    ["M9", 133.759, 128.605],
    ["M9", 133.759, 132.605],
    ["M9", 127.509, 120.605],
    ["M9", 127.509, 124.605],
    ["M9", 127.509, 128.605],
    ["M9", 127.509, 132.605],
    ["M9", 121.666, 120.605],
    ["M9", 121.666, 124.605],
    ["M9", 121.666, 128.605],
    ["M9", 121.666, 132.605],
    ["M9", 233.759, 120.605],
    ["M9", 233.759, 124.605],
    ["M9", 233.759, 128.605],
    ["M9", 233.759, 132.605],
    ["M9", 227.509, 120.605],
    ["M9", 227.509, 124.605],
    ["M9", 227.509, 128.605],
    ["M9", 227.509, 132.605],
    ["M9", 221.666, 120.605],
    ["M9", 221.666, 124.605],
    ["M9", 221.666, 128.605],
    ["M9", 221.666, 132.605],
    ["M9", 333.759, 120.605],
    ["M9", 333.759, 124.605],
    ["M9", 333.759, 128.605],
    ["M9", 333.759, 132.605],
    ["M9", 327.509, 120.605],
    ["M9", 327.509, 124.605],
    ["M9", 327.509, 128.605],
    ["M9", 327.509, 132.605],
    ["M9", 321.666, 120.605],
    ["M9", 321.666, 124.605],
    ["M9", 321.666, 128.605],
    ["M9", 321.666, 132.605],
    ["M9", 433.759, 120.605],
    ["M9", 433.759, 124.605],
    ["M9", 433.759, 128.605],
    ["M9", 433.759, 132.605],
    ["M9", 427.509, 120.605],
    ["M9", 427.509, 124.605],
    ["M9", 427.509, 128.605],
    ["M9", 427.509, 132.605],
    ["M9", 421.666, 120.605],
    ["M9", 421.666, 124.605],
    ["M9", 421.666, 128.605],
    ["M9", 421.666, 132.605],
    ["M9", 533.759, 120.605],
    ["M9", 533.759, 124.605],
    ["M9", 533.759, 128.605],
    ["M9", 533.759, 132.605],
    ["M9", 527.509, 120.605],
    ["M9", 527.509, 124.605],
    ["M9", 527.509, 128.605],
    ["M9", 527.509, 132.605],
    ["M9", 521.666, 120.605],
    ["M9", 521.666, 124.605],
    ["M9", 521.666, 128.605],
    ["M9", 521.666, 132.605],
    ["M9", 83.759, 170.605],
    ["M9", 83.759, 174.605],
    ["M9", 83.759, 178.605],
    ["M9", 83.759, 182.605],
    ["M9", 77.509, 170.605],
    ["M9", 77.509, 174.605],
    ["M9", 77.509, 178.605],
    ["M9", 77.509, 182.605],
    ["M9", 71.666, 170.605],
    ["M9", 71.666, 174.605],
    ["M9", 71.666, 178.605],
    ["M9", 71.666, 182.605],
    ["M9", 183.759, 170.605],
    ["M9", 183.759, 174.605],
    ["M9", 183.759, 178.605],
    ["M9", 183.759, 182.605],
    ["M9", 177.509, 170.605],
    ["M9", 177.509, 174.605],
    ["M9", 177.509, 178.605],
    ["M9", 177.509, 182.605],
    ["M9", 171.666, 170.605],
    ["M9", 171.666, 174.605],
    ["M9", 171.666, 178.605],
    ["M9", 171.666, 182.605],
    ["M9", 283.759, 170.605],
    ["M9", 283.759, 174.605],
    ["M9", 283.759, 178.605],
    ["M9", 283.759, 182.605],
    ["M9", 277.509, 170.605],
    ["M9", 277.509, 174.605],
    ["M9", 277.509, 178.605],
    ["M9", 277.509, 182.605],
    ["M9", 271.666, 170.605],
    ["M9", 271.666, 174.605],
    ["M9", 271.666, 178.605],
    ["M9", 271.666, 182.605],
    ["M9", 383.759, 170.605],
    ["M9", 383.759, 174.605],
    ["M9", 383.759, 178.605],
    ["M9", 383.759, 182.605],
    ["M9", 377.509, 170.605],
    ["M9", 377.509, 174.605],
    ["M9", 377.509, 178.605],
    ["M9", 377.509, 182.605],
    ["M9", 371.666, 170.605],
    ["M9", 371.666, 174.605],
    ["M9", 371.666, 178.605],
    ["M9", 371.666, 182.605],
    ["M9", 483.759, 170.605],
    ["M9", 483.759, 174.605],
    ["M9", 483.759, 178.605],
    ["M9", 483.759, 182.605],
    ["M9", 477.509, 170.605],
    ["M9", 477.509, 174.605],
    ["M9", 477.509, 178.605],
    ["M9", 477.509, 182.605],
    ["M9", 471.666, 170.605],
    ["M9", 471.666, 174.605],
    ["M9", 471.666, 178.605],
    ["M9", 471.666, 182.605],
    ["M9", 33.759, 220.605],
    ["M9", 33.759, 224.605],
    ["M9", 33.759, 228.605],
    ["M9", 33.759, 232.605],
    ["M9", 27.509, 220.605],
    ["M9", 27.509, 224.605],
    ["M9", 27.509, 228.605],
    ["M9", 27.509, 232.605],
    ["M9", 21.666, 220.605],
    ["M9", 21.666, 224.605],
    ["M9", 21.666, 228.605],
    ["M9", 21.666, 232.605],
    ["M9", 133.759, 220.605],
    ["M9", 133.759, 224.605],
    ["M9", 133.759, 228.605],
    ["M9", 133.759, 232.605],
    ["M9", 127.509, 220.605],
    ["M9", 127.509, 224.605],
    ["M9", 127.509, 228.605],
    ["M9", 127.509, 232.605],
    ["M9", 121.666, 220.605],
    ["M9", 121.666, 224.605],
    ["M9", 121.666, 228.605],
    ["M9", 121.666, 232.605],
    ["M9", 233.759, 220.605],
    ["M9", 233.759, 224.605],
    ["M9", 233.759, 228.605],
    ["M9", 233.759, 232.605],
    ["M9", 227.509, 220.605],
    ["M9", 227.509, 224.605],
    ["M9", 227.509, 228.605],
    ["M9", 227.509, 232.605],
    ["M9", 221.666, 220.605],
    ["M9", 221.666, 224.605],
    ["M9", 221.666, 228.605],
    ["M9", 221.666, 232.605],
    ["M9", 333.759, 220.605],
    ["M9", 333.759, 224.605],
    ["M9", 333.759, 228.605],
    ["M9", 333.759, 232.605],
    ["M9", 327.509, 220.605],
    ["M9", 327.509, 224.605],
    ["M9", 327.509, 228.605],
    ["M9", 327.509, 232.605],
    ["M9", 321.666, 220.605],
    ["M9", 321.666, 224.605],
    ["M9", 321.666, 228.605],
    ["M9", 321.666, 232.605],
    ["M9", 433.759, 220.605],
    ["M9", 433.759, 224.605],
    ["M9", 433.759, 228.605],
    ["M9", 433.759, 232.605],
    ["M9", 427.509, 220.605],
    ["M9", 427.509, 224.605],
    ["M9", 427.509, 228.605],
    ["M9", 427.509, 232.605],
    ["M9", 421.666, 220.605],
    ["M9", 421.666, 224.605],
    ["M9", 421.666, 228.605],
    ["M9", 421.666, 232.605],
    ["M9", 533.759, 220.605],
    ["M9", 533.759, 224.605],
    ["M9", 533.759, 228.605],
    ["M9", 533.759, 232.605],
    ["M9", 527.509, 220.605],
    ["M9", 527.509, 224.605],
    ["M9", 527.509, 228.605],
    ["M9", 527.509, 232.605],
    ["M9", 521.666, 220.605],
    ["M9", 521.666, 224.605],
    ["M9", 521.666, 228.605],
    ["M9", 521.666, 232.605],
    ["M9", 83.759, 270.605],
    ["M9", 83.759, 274.605],
    ["M9", 83.759, 278.605],
    ["M9", 83.759, 282.605],
    ["M9", 77.509, 270.605],
    ["M9", 77.509, 274.605],
    ["M9", 77.509, 278.605],
    ["M9", 77.509, 282.605],
    ["M9", 71.666, 270.605],
    ["M9", 71.666, 274.605],
    ["M9", 71.666, 278.605],
    ["M9", 71.666, 282.605],
    ["M9", 183.759, 270.605],
    ["M9", 183.759, 274.605],
    ["M9", 183.759, 278.605],
    ["M9", 183.759, 282.605],
    ["M9", 177.509, 270.605],
    ["M9", 177.509, 274.605],
    ["M9", 177.509, 278.605],
    ["M9", 177.509, 282.605],
    ["M9", 171.666, 270.605],
    ["M9", 171.666, 274.605],
    ["M9", 171.666, 278.605],
    ["M9", 171.666, 282.605],
    ["M9", 283.759, 270.605],
    ["M9", 283.759, 274.605],
    ["M9", 283.759, 278.605],
    ["M9", 283.759, 282.605],
    ["M9", 277.509, 270.605],
    ["M9", 277.509, 274.605],
    ["M9", 277.509, 278.605],
    ["M9", 277.509, 282.605],
    ["M9", 271.666, 270.605],
    ["M9", 271.666, 274.605],
    ["M9", 271.666, 278.605],
    ["M9", 271.666, 282.605],
    ["M9", 383.759, 270.605],
    ["M9", 383.759, 274.605],
    ["M9", 383.759, 278.605],
    ["M9", 383.759, 282.605],
    ["M9", 377.509, 270.605],
    ["M9", 377.509, 274.605],
    ["M9", 377.509, 278.605],
    ["M9", 377.509, 282.605],
    ["M9", 371.666, 270.605],
    ["M9", 371.666, 274.605],
    ["M9", 371.666, 278.605],
    ["M9", 371.666, 282.605],
    ["M9", 483.759, 270.605],
    ["M9", 483.759, 274.605],
    ["M9", 483.759, 278.605],
    ["M9", 483.759, 282.605],
    ["M9", 477.509, 270.605],
    ["M9", 477.509, 274.605],
    ["M9", 477.509, 278.605],
    ["M9", 477.509, 282.605],
    ["M9", 471.666, 270.605],
    ["M9", 471.666, 274.605],
    ["M9", 471.666, 278.605],
    ["M9", 471.666, 282.605]
]
sources.VSS = [
    ["M9", 86.478, 20.605],
    ["M9", 86.478, 24.605],
    ["M9", 86.478, 28.605],
    ["M9", 86.478, 32.605],
    ["M9", 80.634, 20.605],
    ["M9", 80.634, 24.605],
    ["M9", 80.634, 28.605],
    ["M9", 80.634, 32.605],
    ["M9", 74.384, 20.605],
    ["M9", 74.384, 24.605],
    ["M9", 74.384, 28.605],
    ["M9", 74.384, 32.605],
    ["M9", 186.478, 20.605],
    ["M9", 186.478, 24.605],
    ["M9", 186.478, 28.605],
    ["M9", 186.478, 32.605],
    ["M9", 180.634, 20.605],
    ["M9", 180.634, 24.605],
    ["M9", 180.634, 28.605],
    ["M9", 180.634, 32.605],
    ["M9", 174.384, 20.605],
    ["M9", 174.384, 24.605],
    ["M9", 174.384, 28.605],
    ["M9", 174.384, 32.605],
    ["M9", 286.478, 20.605],
    ["M9", 286.478, 24.605],
    ["M9", 286.478, 28.605],
    ["M9", 286.478, 32.605],
    ["M9", 280.634, 20.605],
    ["M9", 280.634, 24.605],
    ["M9", 280.634, 28.605],
    ["M9", 280.634, 32.605],
    ["M9", 274.384, 20.605],
    ["M9", 274.384, 24.605],
    ["M9", 274.384, 28.605],
    ["M9", 274.384, 32.605],
    ["M9", 386.478, 20.605],
    ["M9", 386.478, 24.605],
    ["M9", 386.478, 28.605],
    ["M9", 386.478, 32.605],
    ["M9", 380.634, 20.605],
    ["M9", 380.634, 24.605],
    ["M9", 380.634, 28.605],
    ["M9", 380.634, 32.605],
    ["M9", 374.384, 20.605],
    ["M9", 374.384, 24.605],
    ["M9", 374.384, 28.605],
    ["M9", 374.384, 32.605],
    ["M9", 486.478, 20.605],
    ["M9", 486.478, 24.605],
    ["M9", 486.478, 28.605],
    ["M9", 486.478, 32.605],
    ["M9", 480.634, 20.605],
    ["M9", 480.634, 24.605],
    ["M9", 480.634, 28.605],
    ["M9", 480.634, 32.605],
    ["M9", 474.384, 20.605],
    ["M9", 474.384, 24.605],
    ["M9", 474.384, 28.605],
    ["M9", 474.384, 32.605],
    ["M9", 36.478, 70.605],
    ["M9", 36.478, 74.605],
    ["M9", 36.478, 78.605],
    ["M9", 36.478, 82.605],
    ["M9", 30.634, 70.605],
    ["M9", 30.634, 74.605],
    ["M9", 30.634, 78.605],
    ["M9", 30.634, 82.605],
    ["M9", 24.384, 70.605],
    ["M9", 24.384, 74.605],
    ["M9", 24.384, 78.605],
    ["M9", 24.384, 82.605],
    ["M9", 136.478, 70.605],
    ["M9", 136.478, 74.605],
    ["M9", 136.478, 78.605],
    ["M9", 136.478, 82.605],
    ["M9", 130.634, 70.605],
    ["M9", 130.634, 74.605],
    ["M9", 130.634, 78.605],
    ["M9", 130.634, 82.605],
    ["M9", 124.384, 70.605],
    ["M9", 124.384, 74.605],
    ["M9", 124.384, 78.605],
    ["M9", 124.384, 82.605],
    ["M9", 236.478, 70.605],
    ["M9", 236.478, 74.605],
    ["M9", 236.478, 78.605],
    ["M9", 236.478, 82.605],
    ["M9", 230.634, 70.605],
    ["M9", 230.634, 74.605],
    ["M9", 230.634, 78.605],
    ["M9", 230.634, 82.605],
    ["M9", 224.384, 70.605],
    ["M9", 224.384, 74.605],
    ["M9", 224.384, 78.605],
    ["M9", 224.384, 82.605],
    ["M9", 336.478, 70.605],
    ["M9", 336.478, 74.605],
    ["M9", 336.478, 78.605],
    ["M9", 336.478, 82.605],
    ["M9", 330.634, 70.605],
    ["M9", 330.634, 74.605],
    ["M9", 330.634, 78.605],
    ["M9", 330.634, 82.605],
    ["M9", 324.384, 70.605],
    ["M9", 324.384, 74.605],
    ["M9", 324.384, 78.605],
    ["M9", 324.384, 82.605],
    ["M9", 436.478, 70.605],
    ["M9", 436.478, 74.605],
    ["M9", 436.478, 78.605],
    ["M9", 436.478, 82.605],
    ["M9", 430.634, 70.605],
    ["M9", 430.634, 74.605],
    ["M9", 430.634, 78.605],
    ["M9", 430.634, 82.605],
    ["M9", 424.384, 70.605],
    ["M9", 424.384, 74.605],
    ["M9", 424.384, 78.605],
    ["M9", 424.384, 82.605],
    ["M9", 536.478, 70.605],
    ["M9", 536.478, 74.605],
    ["M9", 536.478, 78.605],
    ["M9", 536.478, 82.605],
    ["M9", 530.634, 70.605],
    ["M9", 530.634, 74.605],
    ["M9", 530.634, 78.605],
    ["M9", 530.634, 82.605],
    ["M9", 524.384, 70.605],
    ["M9", 524.384, 74.605],
    ["M9", 524.384, 78.605],
    ["M9", 524.384, 82.605],
    ["M9", 86.478, 120.605],
    ["M9", 86.478, 124.605],
    ["M9", 86.478, 128.605],
    ["M9", 86.478, 132.605],
    ["M9", 80.634, 120.605],
    ["M9", 80.634, 124.605],
    ["M9", 80.634, 128.605],
    ["M9", 80.634, 132.605],
    ["M9", 74.384, 120.605],
    ["M9", 74.384, 124.605],
    ["M9", 74.384, 128.605],
    ["M9", 74.384, 132.605],
    ["M9", 186.478, 120.605],
    ["M9", 186.478, 124.605],
    ["M9", 186.478, 128.605],
    ["M9", 186.478, 132.605],
    ["M9", 180.634, 120.605],
    ["M9", 180.634, 124.605],
    ["M9", 180.634, 128.605],
    ["M9", 180.634, 132.605],
    ["M9", 174.384, 120.605],
    ["M9", 174.384, 124.605],
    ["M9", 174.384, 128.605],
    ["M9", 174.384, 132.605],
    ["M9", 286.478, 120.605],
    ["M9", 286.478, 124.605],
    ["M9", 286.478, 128.605],
    ["M9", 286.478, 132.605],
    ["M9", 280.634, 120.605],
    ["M9", 280.634, 124.605],
    ["M9", 280.634, 128.605],
    ["M9", 280.634, 132.605],
    ["M9", 274.384, 120.605],
    ["M9", 274.384, 124.605],
    ["M9", 274.384, 128.605],
    ["M9", 274.384, 132.605],
    ["M9", 386.478, 120.605],
    ["M9", 386.478, 124.605],
    ["M9", 386.478, 128.605],
    ["M9", 386.478, 132.605],
    ["M9", 380.634, 120.605],
    ["M9", 380.634, 124.605],
    ["M9", 380.634, 128.605],
    ["M9", 380.634, 132.605],
    ["M9", 374.384, 120.605],
    ["M9", 374.384, 124.605],
    ["M9", 374.384, 128.605],
    ["M9", 374.384, 132.605],
    ["M9", 486.478, 120.605],
    ["M9", 486.478, 124.605],
    ["M9", 486.478, 128.605],
    ["M9", 486.478, 132.605],
    ["M9", 480.634, 120.605],
    ["M9", 480.634, 124.605],
    ["M9", 480.634, 128.605],
    ["M9", 480.634, 132.605],
    ["M9", 474.384, 120.605],
    ["M9", 474.384, 124.605],
    ["M9", 474.384, 128.605],
    ["M9", 474.384, 132.605],
    ["M9", 36.478, 170.605],
    ["M9", 36.478, 174.605],
    ["M9", 36.478, 178.605],
    ["M9", 36.478, 182.605],
    ["M9", 30.634, 170.605],
    ["M9", 30.634, 174.605],
    ["M9", 30.634, 178.605],
    ["M9", 30.634, 182.605],
    ["M9", 24.384, 170.605],
    ["M9", 24.384, 174.605],
    ["M9", 24.384, 178.605],
    ["M9", 24.384, 182.605],
    ["M9", 136.478, 170.605],
    ["M9", 136.478, 174.605],
    ["M9", 136.478, 178.605],
    ["M9", 136.478, 182.605],
    ["M9", 130.634, 170.605],
    ["M9", 130.634, 174.605],
    ["M9", 130.634, 178.605],
    ["M9", 130.634, 182.605],
    ["M9", 124.384, 170.605],
    ["M9", 124.384, 174.605],
    ["M9", 124.384, 178.605],
    ["M9", 124.384, 182.605],
    ["M9", 236.478, 170.605],
    ["M9", 236.478, 174.605],
    ["M9", 236.478, 178.605],
    ["M9", 236.478, 182.605],
    ["M9", 230.634, 170.605],
    ["M9", 230.634, 174.605],
    ["M9", 230.634, 178.605],
    ["M9", 230.634, 182.605],
    ["M9", 224.384, 170.605],
    ["M9", 224.384, 174.605],
    ["M9", 224.384, 178.605],
    ["M9", 224.384, 182.605],
    ["M9", 336.478, 170.605],
    ["M9", 336.478, 174.605],
    ["M9", 336.478, 178.605],
    ["M9", 336.478, 182.605],
    ["M9", 330.634, 170.605],
    ["M9", 330.634, 174.605],
    ["M9", 330.634, 178.605],
    ["M9", 330.634, 182.605],
    ["M9", 324.384, 170.605],
    ["M9", 324.384, 174.605],
    ["M9", 324.384, 178.605],
    ["M9", 324.384, 182.605],
    ["M9", 436.478, 170.605],
    ["M9", 436.478, 174.605],
    ["M9", 436.478, 178.605],
    ["M9", 436.478, 182.605],
    ["M9", 430.634, 170.605],
    ["M9", 430.634, 174.605],
    ["M9", 430.634, 178.605],
    ["M9", 430.634, 182.605],
    ["M9", 424.384, 170.605],
    ["M9", 424.384, 174.605],
    ["M9", 424.384, 178.605],
    ["M9", 424.384, 182.605],
    ["M9", 536.478, 170.605],
    ["M9", 536.478, 174.605],
    ["M9", 536.478, 178.605],
    ["M9", 536.478, 182.605],
    ["M9", 530.634, 170.605],
    ["M9", 530.634, 174.605],
    ["M9", 530.634, 178.605],
    ["M9", 530.634, 182.605],
    ["M9", 524.384, 170.605],
    ["M9", 524.384, 174.605],
    ["M9", 524.384, 178.605],
    ["M9", 524.384, 182.605],
    ["M9", 86.478, 220.605],
    ["M9", 86.478, 224.605],
    ["M9", 86.478, 228.605],
    ["M9", 86.478, 232.605],
    ["M9", 80.634, 220.605],
    ["M9", 80.634, 224.605],
    ["M9", 80.634, 228.605],
    ["M9", 80.634, 232.605],
    ["M9", 74.384, 220.605],
    ["M9", 74.384, 224.605],
    ["M9", 74.384, 228.605],
    ["M9", 74.384, 232.605],
    ["M9", 186.478, 220.605],
    ["M9", 186.478, 224.605],
    ["M9", 186.478, 228.605],
    ["M9", 186.478, 232.605],
    ["M9", 180.634, 220.605],
    ["M9", 180.634, 224.605],
    ["M9", 180.634, 228.605],
    ["M9", 180.634, 232.605],
    ["M9", 174.384, 220.605],
    ["M9", 174.384, 224.605],
    ["M9", 174.384, 228.605],
    ["M9", 174.384, 232.605],
    ["M9", 286.478, 220.605],
    ["M9", 286.478, 224.605],
    ["M9", 286.478, 228.605],
    ["M9", 286.478, 232.605],
    ["M9", 280.634, 220.605],
    ["M9", 280.634, 224.605],
    ["M9", 280.634, 228.605],
    ["M9", 280.634, 232.605],
    ["M9", 274.384, 220.605],
    ["M9", 274.384, 224.605],
    ["M9", 274.384, 228.605],
    ["M9", 274.384, 232.605],
    ["M9", 386.478, 220.605],
    ["M9", 386.478, 224.605],
    ["M9", 386.478, 228.605],
    ["M9", 386.478, 232.605],
    ["M9", 380.634, 220.605],
    ["M9", 380.634, 224.605],
    ["M9", 380.634, 228.605],
    ["M9", 380.634, 232.605],
    ["M9", 374.384, 220.605],
    ["M9", 374.384, 224.605],
    ["M9", 374.384, 228.605],
    ["M9", 374.384, 232.605],
    ["M9", 486.478, 220.605],
    ["M9", 486.478, 224.605],
    ["M9", 486.478, 228.605],
    ["M9", 486.478, 232.605],
    ["M9", 480.634, 220.605],
    ["M9", 480.634, 224.605],
    ["M9", 480.634, 228.605],
    ["M9", 480.634, 232.605],
    ["M9", 474.384, 220.605],
    ["M9", 474.384, 224.605],
    ["M9", 474.384, 228.605],
    ["M9", 474.384, 232.605],
    ["M9", 36.478, 270.605],
    ["M9", 36.478, 274.605],
    ["M9", 36.478, 278.605],
    ["M9", 36.478, 282.605],
    ["M9", 30.634, 270.605],
    ["M9", 30.634, 274.605],
    ["M9", 30.634, 278.605],
    ["M9", 30.634, 282.605],
    ["M9", 24.384, 270.605],
    ["M9", 24.384, 274.605],
    ["M9", 24.384, 278.605],
    ["M9", 24.384, 282.605],
    ["M9", 136.478, 270.605],
    ["M9", 136.478, 274.605],
    ["M9", 136.478, 278.605],
    ["M9", 136.478, 282.605],
    ["M9", 130.634, 270.605],
    ["M9", 130.634, 274.605],
    ["M9", 130.634, 278.605],
    ["M9", 130.634, 282.605],
    ["M9", 124.384, 270.605],
    ["M9", 124.384, 274.605],
    ["M9", 124.384, 278.605],
    ["M9", 124.384, 282.605],
    ["M9", 236.478, 270.605],
    ["M9", 236.478, 274.605],
    ["M9", 236.478, 278.605],
    ["M9", 236.478, 282.605],
    ["M9", 230.634, 270.605],
    ["M9", 230.634, 274.605],
    ["M9", 230.634, 278.605],
    ["M9", 230.634, 282.605],
    ["M9", 224.384, 270.605],
    ["M9", 224.384, 274.605],
    ["M9", 224.384, 278.605],
    ["M9", 224.384, 282.605],
    ["M9", 336.478, 270.605],
    ["M9", 336.478, 274.605],
    ["M9", 336.478, 278.605],
    ["M9", 336.478, 282.605],
    ["M9", 330.634, 270.605],
    ["M9", 330.634, 274.605],
    ["M9", 330.634, 278.605],
    ["M9", 330.634, 282.605],
    ["M9", 324.384, 270.605],
    ["M9", 324.384, 274.605],
    ["M9", 324.384, 278.605],
    ["M9", 324.384, 282.605],
    ["M9", 436.478, 270.605],
    ["M9", 436.478, 274.605],
    ["M9", 436.478, 278.605],
    ["M9", 436.478, 282.605],
    ["M9", 430.634, 270.605],
    ["M9", 430.634, 274.605],
    ["M9", 430.634, 278.605],
    ["M9", 430.634, 282.605],
    ["M9", 424.384, 270.605],
    ["M9", 424.384, 274.605],
    ["M9", 424.384, 278.605],
    ["M9", 424.384, 282.605],
    ["M9", 536.478, 270.605],
    ["M9", 536.478, 274.605],
    ["M9", 536.478, 278.605],
    ["M9", 536.478, 282.605],
    ["M9", 530.634, 270.605],
    ["M9", 530.634, 274.605],
    ["M9", 530.634, 278.605],
    ["M9", 530.634, 282.605],
    ["M9", 524.384, 270.605],
    ["M9", 524.384, 274.605],
    ["M9", 524.384, 278.605],
    ["M9", 524.384, 282.605]
]
