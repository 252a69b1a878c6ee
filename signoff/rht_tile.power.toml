# Written by flow/scripts/tile_power_sources.tcl from the tile's power grid
# (make tile-power-sources). Edit the script, not this file.

[power]
sources.VDD = [
    ["M9", 21.830, 19.000],
    ["M9", 21.830, 23.000],
    ["M9", 21.830, 27.000],
    ["M9", 21.830, 31.000],
    ["M9", 21.830, 69.000],
    ["M9", 21.830, 73.000],
    ["M9", 21.830, 77.000],
    ["M9", 21.830, 81.000],
    ["M9", 21.830, 119.000],
    ["M9", 21.830, 123.000],
    ["M9", 21.830, 127.000],
    ["M9", 21.830, 131.000],
    ["M9", 21.830, 169.000],
    ["M9", 21.830, 173.000],
    ["M9", 21.830, 177.000],
    ["M9", 21.830, 181.000],
    ["M9", 21.830, 219.000],
    ["M9", 21.830, 223.000],
    ["M9", 21.830, 227.000],
    ["M9", 21.830, 231.000],
    ["M9", 21.830, 269.000],
    ["M9", 21.830, 273.000],
    ["M9", 21.830, 277.000],
    ["M9", 21.830, 281.000],
    ["M9", 21.830, 319.000],
    ["M9", 21.830, 323.000],
    ["M9", 21.830, 327.000],
    ["M9", 21.830, 331.000],
    ["M9", 71.830, 19.000],
    ["M9", 71.830, 23.000],
    ["M9", 71.830, 27.000],
    ["M9", 71.830, 31.000],
    ["M9", 71.830, 69.000],
    ["M9", 71.830, 73.000],
    ["M9", 71.830, 77.000],
    ["M9", 71.830, 81.000],
    ["M9", 71.830, 119.000],
    ["M9", 71.830, 123.000],
    ["M9", 71.830, 127.000],
    ["M9", 71.830, 131.000],
    ["M9", 71.830, 169.000],
    ["M9", 71.830, 173.000],
    ["M9", 71.830, 177.000],
    ["M9", 71.830, 181.000],
    ["M9", 71.830, 219.000],
    ["M9", 71.830, 223.000],
    ["M9", 71.830, 227.000],
    ["M9", 71.830, 231.000],
    ["M9", 71.830, 269.000],
    ["M9", 71.830, 273.000],
    ["M9", 71.830, 277.000],
    ["M9", 71.830, 281.000],
    ["M9", 71.830, 319.000],
    ["M9", 71.830, 323.000],
    ["M9", 71.830, 327.000],
    ["M9", 71.830, 331.000],
    ["M9", 121.830, 19.000],
    ["M9", 121.830, 23.000],
    ["M9", 121.830, 27.000],
    ["M9", 121.830, 31.000],
    ["M9", 121.830, 69.000],
    ["M9", 121.830, 73.000],
    ["M9", 121.830, 77.000],
    ["M9", 121.830, 81.000],
    ["M9", 121.830, 119.000],
    ["M9", 121.830, 123.000],
    ["M9", 121.830, 127.000],
    ["M9", 121.830, 131.000],
    ["M9", 121.830, 169.000],
    ["M9", 121.830, 173.000],
    ["M9", 121.830, 177.000],
    ["M9", 121.830, 181.000],
    ["M9", 121.830, 219.000],
    ["M9", 121.830, 223.000],
    ["M9", 121.830, 227.000],
    ["M9", 121.830, 231.000],
    ["M9", 121.830, 269.000],
    ["M9", 121.830, 273.000],
    ["M9", 121.830, 277.000],
    ["M9", 121.830, 281.000],
    ["M9", 121.830, 319.000],
    ["M9", 121.830, 323.000],
    ["M9", 121.830, 327.000],
    ["M9", 121.830, 331.000],
    ["M9", 171.830, 19.000],
    ["M9", 171.830, 23.000],
    ["M9", 171.830, 27.000],
    ["M9", 171.830, 31.000],
    ["M9", 171.830, 69.000],
    ["M9", 171.830, 73.000],
    ["M9", 171.830, 77.000],
    ["M9", 171.830, 81.000],
    ["M9", 171.830, 119.000],
    ["M9", 171.830, 123.000],
    ["M9", 171.830, 127.000],
    ["M9", 171.830, 131.000],
    ["M9", 171.830, 169.000],
    ["M9", 171.830, 173.000],
    ["M9", 171.830, 177.000],
    ["M9", 171.830, 181.000],
    ["M9", 171.830, 219.000],
    ["M9", 171.830, 223.000],
    ["M9", 171.830, 227.000],
    ["M9", 171.830, 231.000],
    ["M9", 171.830, 269.000],
    ["M9", 171.830, 273.000],
    ["M9", 171.830, 277.000],
    ["M9", 171.830, 281.000],
    ["M9", 171.830, 319.000],
    ["M9", 171.830, 323.000],
    ["M9", 171.830, 327.000],
    ["M9", 171.830, 331.000],
    ["M9", 221.830, 19.000],
    ["M9", 221.830, 23.000],
    ["M9", 221.830, 27.000],
    ["M9", 221.830, 31.000],
    ["M9", 221.830, 69.000],
    ["M9", 221.830, 73.000],
    ["M9", 221.830, 77.000],
    ["M9", 221.830, 81.000],
    ["M9", 221.830, 119.000],
    ["M9", 221.830, 123.000],
    ["M9", 221.830, 127.000],
    ["M9", 221.830, 131.000],
    ["M9", 221.830, 169.000],
    ["M9", 221.830, 173.000],
    ["M9", 221.830, 177.000],
    ["M9", 221.830, 181.000],
    ["M9", 221.830, 219.000],
    ["M9", 221.830, 223.000],
    ["M9", 221.830, 227.000],
    ["M9", 221.830, 231.000],
    ["M9", 221.830, 269.000],
    ["M9", 221.830, 273.000],
    ["M9", 221.830, 277.000],
    ["M9", 221.830, 281.000],
    ["M9", 221.830, 319.000],
    ["M9", 221.830, 323.000],
    ["M9", 221.830, 327.000],
    ["M9", 221.830, 331.000],
    ["M9", 271.830, 19.000],
    ["M9", 271.830, 23.000],
    ["M9", 271.830, 27.000],
    ["M9", 271.830, 31.000],
    ["M9", 271.830, 69.000],
    ["M9", 271.830, 73.000],
    ["M9", 271.830, 77.000],
    ["M9", 271.830, 81.000],
    ["M9", 271.830, 119.000],
    ["M9", 271.830, 123.000],
    ["M9", 271.830, 127.000],
    ["M9", 271.830, 131.000],
    ["M9", 271.830, 169.000],
    ["M9", 271.830, 173.000],
    ["M9", 271.830, 177.000],
    ["M9", 271.830, 181.000],
    ["M9", 271.830, 219.000],
    ["M9", 271.830, 223.000],
    ["M9", 271.830, 227.000],
    ["M9", 271.830, 231.000],
    ["M9", 271.830, 269.000],
    ["M9", 271.830, 273.000],
    ["M9", 271.830, 277.000],
    ["M9", 271.830, 281.000],
    ["M9", 271.830, 319.000],
    ["M9", 271.830, 323.000],
    ["M9", 271.830, 327.000],
    ["M9", 271.830, 331.000],
    ["M9", 321.830, 19.000],
    ["M9", 321.830, 23.000],
    ["M9", 321.830, 27.000],
    ["M9", 321.830, 31.000],
    ["M9", 321.830, 69.000],
    ["M9", 321.830, 73.000],
    ["M9", 321.830, 77.000],
    ["M9", 321.830, 81.000],
    ["M9", 321.830, 119.000],
    ["M9", 321.830, 123.000],
    ["M9", 321.830, 127.000],
    ["M9", 321.830, 131.000],
    ["M9", 321.830, 169.000],
    ["M9", 321.830, 173.000],
    ["M9", 321.830, 177.000],
    ["M9", 321.830, 181.000],
    ["M9", 321.830, 219.000],
    ["M9", 321.830, 223.000],
    ["M9", 321.830, 227.000],
    ["M9", 321.830, 231.000],
    ["M9", 321.830, 269.000],
    ["M9", 321.830, 273.000],
    ["M9", 321.830, 277.000],
    ["M9", 321.830, 281.000],
    ["M9", 321.830, 319.000],
    ["M9", 321.830, 323.000],
    ["M9", 321.830, 327.000],
    ["M9", 321.830, 331.000],
    ["M9", 371.830, 19.000],
    ["M9", 371.830, 23.000],
    ["M9", 371.830, 27.000],
    ["M9", 371.830, 31.000],
    ["M9", 371.830, 69.000],
    ["M9", 371.830, 73.000],
    ["M9", 371.830, 77.000],
    ["M9", 371.830, 81.000],
    ["M9", 371.830, 119.000],
    ["M9", 371.830, 123.000],
    ["M9", 371.830, 127.000],
    ["M9", 371.830, 131.000],
    ["M9", 371.830, 169.000],
    ["M9", 371.830, 173.000],
    ["M9", 371.830, 177.000],
    ["M9", 371.830, 181.000],
    ["M9", 371.830, 219.000],
    ["M9", 371.830, 223.000],
    ["M9", 371.830, 227.000],
    ["M9", 371.830, 231.000],
    ["M9", 371.830, 269.000],
    ["M9", 371.830, 273.000],
    ["M9", 371.830, 277.000],
    ["M9", 371.830, 281.000],
    ["M9", 371.830, 319.000],
    ["M9", 371.830, 323.000],
    ["M9", 371.830, 327.000],
    ["M9", 371.830, 331.000],
    ["M9", 421.830, 19.000],
    ["M9", 421.830, 23.000],
    ["M9", 421.830, 27.000],
    ["M9", 421.830, 31.000],
    ["M9", 421.830, 69.000],
    ["M9", 421.830, 73.000],
    ["M9", 421.830, 77.000],
    ["M9", 421.830, 81.000],
    ["M9", 421.830, 119.000],
    ["M9", 421.830, 123.000],
    ["M9", 421.830, 127.000],
    ["M9", 421.830, 131.000],
    ["M9", 421.830, 169.000],
    ["M9", 421.830, 173.000],
    ["M9", 421.830, 177.000],
    ["M9", 421.830, 181.000],
    ["M9", 421.830, 219.000],
    ["M9", 421.830, 223.000],
    ["M9", 421.830, 227.000],
    ["M9", 421.830, 231.000],
    ["M9", 421.830, 269.000],
    ["M9", 421.830, 273.000],
    ["M9", 421.830, 277.000],
    ["M9", 421.830, 281.000],
    ["M9", 421.830, 319.000],
    ["M9", 421.830, 323.000],
    ["M9", 421.830, 327.000],
    ["M9", 421.830, 331.000],
    ["M9", 471.830, 19.000],
    ["M9", 471.830, 23.000],
    ["M9", 471.830, 27.000],
    ["M9", 471.830, 31.000],
    ["M9", 471.830, 69.000],
    ["M9", 471.830, 73.000],
    ["M9", 471.830, 77.000],
    ["M9", 471.830, 81.000],
    ["M9", 471.830, 119.000],
    ["M9", 471.830, 123.000],
    ["M9", 471.830, 127.000],
    ["M9", 471.830, 131.000],
    ["M9", 471.830, 169.000],
    ["M9", 471.830, 173.000],
    ["M9", 471.830, 177.000],
    ["M9", 471.830, 181.000],
    ["M9", 471.830, 219.000],
    ["M9", 471.830, 223.000],
    ["M9", 471.830, 227.000],
    ["M9", 471.830, 231.000],
    ["M9", 471.830, 269.000],
    ["M9", 471.830, 273.000],
    ["M9", 471.830, 277.000],
    ["M9", 471.830, 281.000],
    ["M9", 471.830, 319.000],
    ["M9", 471.830, 323.000],
    ["M9", 471.830, 327.000],
    ["M9", 471.830, 331.000],
    ["M9", 521.830, 19.000],
    ["M9", 521.830, 23.000],
    ["M9", 521.830, 27.000],
    ["M9", 521.830, 31.000],
    ["M9", 521.830, 69.000],
    ["M9", 521.830, 73.000],
    ["M9", 521.830, 77.000],
    ["M9", 521.830, 81.000],
    ["M9", 521.830, 119.000],
    ["M9", 521.830, 123.000],
    ["M9", 521.830, 127.000],
    ["M9", 521.830, 131.000],
    ["M9", 521.830, 169.000],
    ["M9", 521.830, 173.000],
    ["M9", 521.830, 177.000],
    ["M9", 521.830, 181.000],
    ["M9", 571.830, 19.000],
    ["M9", 571.830, 23.000],
    ["M9", 571.830, 27.000],
    ["M9", 571.830, 31.000],
    ["M9", 571.830, 69.000],
    ["M9", 571.830, 73.000],
    ["M9", 571.830, 77.000],
    ["M9", 571.830, 81.000],
    ["M9", 571.830, 119.000],
    ["M9", 571.830, 123.000],
    ["M9", 571.830, 127.000],
    ["M9", 571.830, 131.000],
    ["M9", 571.830, 169.000],
    ["M9", 571.830, 173.000],
    ["M9", 571.830, 177.000],
    ["M9", 571.830, 181.000],
    ["M9", 621.830, 19.000],
    ["M9", 621.830, 23.000],
    ["M9", 621.830, 27.000],
    ["M9", 621.830, 31.000],
    ["M9", 621.830, 69.000],
    ["M9", 621.830, 73.000],
    ["M9", 621.830, 77.000],
    ["M9", 621.830, 81.000],
    ["M9", 621.830, 119.000],
    ["M9", 621.830, 123.000],
    ["M9", 621.830, 127.000],
    ["M9", 621.830, 131.000],
    ["M9", 621.830, 169.000],
    ["M9", 621.830, 173.000],
    ["M9", 621.830, 177.000],
    ["M9", 621.830, 181.000],
    ["M9", 671.830, 19.000],
    ["M9", 671.830, 23.000],
    ["M9", 671.830, 27.000],
    ["M9", 671.830, 31.000],
    ["M9", 671.830, 69.000],
    ["M9", 671.830, 73.000],
    ["M9", 671.830, 77.000],
    ["M9", 671.830, 81.000],
    ["M9", 671.830, 119.000],
    ["M9", 671.830, 123.000],
    ["M9", 671.830, 127.000],
    ["M9", 671.830, 131.000],
    ["M9", 671.830, 169.000],
    ["M9", 671.830, 173.000],
    ["M9", 671.830, 177.000],
    ["M9", 671.830, 181.000],
    ["M9", 721.830, 19.000],
    ["M9", 721.830, 23.000],
    ["M9", 721.830, 27.000],
    ["M9", 721.830, 31.000],
    ["M9", 721.830, 69.000],
    ["M9", 721.830, 73.000],
    ["M9", 721.830, 77.000],
    ["M9", 721.830, 81.000],
    ["M9", 721.830, 119.000],
    ["M9", 721.830, 123.000],
    ["M9", 721.830, 127.000],
    ["M9", 721.830, 131.000],
    ["M9", 721.830, 169.000],
    ["M9", 721.830, 173.000],
    ["M9", 721.830, 177.000],
    ["M9", 721.830, 181.000],
]
sources.VSS = [
    ["M9", 53.080, 44.000],
    ["M9", 53.080, 48.000],
    ["M9", 53.080, 52.000],
    ["M9", 53.080, 56.000],
    ["M9", 53.080, 94.000],
    ["M9", 53.080, 98.000],
    ["M9", 53.080, 102.000],
    ["M9", 53.080, 106.000],
    ["M9", 53.080, 144.000],
    ["M9", 53.080, 148.000],
    ["M9", 53.080, 152.000],
    ["M9", 53.080, 156.000],
    ["M9", 53.080, 194.000],
    ["M9", 53.080, 198.000],
    ["M9", 53.080, 202.000],
    ["M9", 53.080, 206.000],
    ["M9", 53.080, 244.000],
    ["M9", 53.080, 248.000],
    ["M9", 53.080, 252.000],
    ["M9", 53.080, 256.000],
    ["M9", 53.080, 294.000],
    ["M9", 53.080, 298.000],
    ["M9", 53.080, 302.000],
    ["M9", 53.080, 306.000],
    ["M9", 53.080, 344.000],
    ["M9", 53.080, 348.000],
    ["M9", 53.080, 352.000],
    ["M9", 53.080, 356.000],
    ["M9", 103.080, 44.000],
    ["M9", 103.080, 48.000],
    ["M9", 103.080, 52.000],
    ["M9", 103.080, 56.000],
    ["M9", 103.080, 94.000],
    ["M9", 103.080, 98.000],
    ["M9", 103.080, 102.000],
    ["M9", 103.080, 106.000],
    ["M9", 103.080, 144.000],
    ["M9", 103.080, 148.000],
    ["M9", 103.080, 152.000],
    ["M9", 103.080, 156.000],
    ["M9", 103.080, 194.000],
    ["M9", 103.080, 198.000],
    ["M9", 103.080, 202.000],
    ["M9", 103.080, 206.000],
    ["M9", 103.080, 244.000],
    ["M9", 103.080, 248.000],
    ["M9", 103.080, 252.000],
    ["M9", 103.080, 256.000],
    ["M9", 103.080, 294.000],
    ["M9", 103.080, 298.000],
    ["M9", 103.080, 302.000],
    ["M9", 103.080, 306.000],
    ["M9", 103.080, 344.000],
    ["M9", 103.080, 348.000],
    ["M9", 103.080, 352.000],
    ["M9", 103.080, 356.000],
    ["M9", 153.080, 44.000],
    ["M9", 153.080, 48.000],
    ["M9", 153.080, 52.000],
    ["M9", 153.080, 56.000],
    ["M9", 153.080, 94.000],
    ["M9", 153.080, 98.000],
    ["M9", 153.080, 102.000],
    ["M9", 153.080, 106.000],
    ["M9", 153.080, 144.000],
    ["M9", 153.080, 148.000],
    ["M9", 153.080, 152.000],
    ["M9", 153.080, 156.000],
    ["M9", 153.080, 194.000],
    ["M9", 153.080, 198.000],
    ["M9", 153.080, 202.000],
    ["M9", 153.080, 206.000],
    ["M9", 153.080, 244.000],
    ["M9", 153.080, 248.000],
    ["M9", 153.080, 252.000],
    ["M9", 153.080, 256.000],
    ["M9", 153.080, 294.000],
    ["M9", 153.080, 298.000],
    ["M9", 153.080, 302.000],
    ["M9", 153.080, 306.000],
    ["M9", 153.080, 344.000],
    ["M9", 153.080, 348.000],
    ["M9", 153.080, 352.000],
    ["M9", 153.080, 356.000],
    ["M9", 203.080, 44.000],
    ["M9", 203.080, 48.000],
    ["M9", 203.080, 52.000],
    ["M9", 203.080, 56.000],
    ["M9", 203.080, 94.000],
    ["M9", 203.080, 98.000],
    ["M9", 203.080, 102.000],
    ["M9", 203.080, 106.000],
    ["M9", 203.080, 144.000],
    ["M9", 203.080, 148.000],
    ["M9", 203.080, 152.000],
    ["M9", 203.080, 156.000],
    ["M9", 203.080, 194.000],
    ["M9", 203.080, 198.000],
    ["M9", 203.080, 202.000],
    ["M9", 203.080, 206.000],
    ["M9", 203.080, 244.000],
    ["M9", 203.080, 248.000],
    ["M9", 203.080, 252.000],
    ["M9", 203.080, 256.000],
    ["M9", 203.080, 294.000],
    ["M9", 203.080, 298.000],
    ["M9", 203.080, 302.000],
    ["M9", 203.080, 306.000],
    ["M9", 203.080, 344.000],
    ["M9", 203.080, 348.000],
    ["M9", 203.080, 352.000],
    ["M9", 203.080, 356.000],
    ["M9", 253.080, 44.000],
    ["M9", 253.080, 48.000],
    ["M9", 253.080, 52.000],
    ["M9", 253.080, 56.000],
    ["M9", 253.080, 94.000],
    ["M9", 253.080, 98.000],
    ["M9", 253.080, 102.000],
    ["M9", 253.080, 106.000],
    ["M9", 253.080, 144.000],
    ["M9", 253.080, 148.000],
    ["M9", 253.080, 152.000],
    ["M9", 253.080, 156.000],
    ["M9", 253.080, 194.000],
    ["M9", 253.080, 198.000],
    ["M9", 253.080, 202.000],
    ["M9", 253.080, 206.000],
    ["M9", 253.080, 244.000],
    ["M9", 253.080, 248.000],
    ["M9", 253.080, 252.000],
    ["M9", 253.080, 256.000],
    ["M9", 253.080, 294.000],
    ["M9", 253.080, 298.000],
    ["M9", 253.080, 302.000],
    ["M9", 253.080, 306.000],
    ["M9", 253.080, 344.000],
    ["M9", 253.080, 348.000],
    ["M9", 253.080, 352.000],
    ["M9", 253.080, 356.000],
    ["M9", 303.080, 44.000],
    ["M9", 303.080, 48.000],
    ["M9", 303.080, 52.000],
    ["M9", 303.080, 56.000],
    ["M9", 303.080, 94.000],
    ["M9", 303.080, 98.000],
    ["M9", 303.080, 102.000],
    ["M9", 303.080, 106.000],
    ["M9", 303.080, 144.000],
    ["M9", 303.080, 148.000],
    ["M9", 303.080, 152.000],
    ["M9", 303.080, 156.000],
    ["M9", 303.080, 194.000],
    ["M9", 303.080, 198.000],
    ["M9", 303.080, 202.000],
    ["M9", 303.080, 206.000],
    ["M9", 303.080, 244.000],
    ["M9", 303.080, 248.000],
    ["M9", 303.080, 252.000],
    ["M9", 303.080, 256.000],
    ["M9", 303.080, 294.000],
    ["M9", 303.080, 298.000],
    ["M9", 303.080, 302.000],
    ["M9", 303.080, 306.000],
    ["M9", 303.080, 344.000],
    ["M9", 303.080, 348.000],
    ["M9", 303.080, 352.000],
    ["M9", 303.080, 356.000],
    ["M9", 353.080, 44.000],
    ["M9", 353.080, 48.000],
    ["M9", 353.080, 52.000],
    ["M9", 353.080, 56.000],
    ["M9", 353.080, 94.000],
    ["M9", 353.080, 98.000],
    ["M9", 353.080, 102.000],
    ["M9", 353.080, 106.000],
    ["M9", 353.080, 144.000],
    ["M9", 353.080, 148.000],
    ["M9", 353.080, 152.000],
    ["M9", 353.080, 156.000],
    ["M9", 353.080, 194.000],
    ["M9", 353.080, 198.000],
    ["M9", 353.080, 202.000],
    ["M9", 353.080, 206.000],
    ["M9", 353.080, 244.000],
    ["M9", 353.080, 248.000],
    ["M9", 353.080, 252.000],
    ["M9", 353.080, 256.000],
    ["M9", 353.080, 294.000],
    ["M9", 353.080, 298.000],
    ["M9", 353.080, 302.000],
    ["M9", 353.080, 306.000],
    ["M9", 353.080, 344.000],
    ["M9", 353.080, 348.000],
    ["M9", 353.080, 352.000],
    ["M9", 353.080, 356.000],
    ["M9", 403.080, 44.000],
    ["M9", 403.080, 48.000],
    ["M9", 403.080, 52.000],
    ["M9", 403.080, 56.000],
    ["M9", 403.080, 94.000],
    ["M9", 403.080, 98.000],
    ["M9", 403.080, 102.000],
    ["M9", 403.080, 106.000],
    ["M9", 403.080, 144.000],
    ["M9", 403.080, 148.000],
    ["M9", 403.080, 152.000],
    ["M9", 403.080, 156.000],
    ["M9", 403.080, 194.000],
    ["M9", 403.080, 198.000],
    ["M9", 403.080, 202.000],
    ["M9", 403.080, 206.000],
    ["M9", 403.080, 244.000],
    ["M9", 403.080, 248.000],
    ["M9", 403.080, 252.000],
    ["M9", 403.080, 256.000],
    ["M9", 403.080, 294.000],
    ["M9", 403.080, 298.000],
    ["M9", 403.080, 302.000],
    ["M9", 403.080, 306.000],
    ["M9", 403.080, 344.000],
    ["M9", 403.080, 348.000],
    ["M9", 403.080, 352.000],
    ["M9", 403.080, 356.000],
    ["M9", 453.080, 44.000],
    ["M9", 453.080, 48.000],
    ["M9", 453.080, 52.000],
    ["M9", 453.080, 56.000],
    ["M9", 453.080, 94.000],
    ["M9", 453.080, 98.000],
    ["M9", 453.080, 102.000],
    ["M9", 453.080, 106.000],
    ["M9", 453.080, 144.000],
    ["M9", 453.080, 148.000],
    ["M9", 453.080, 152.000],
    ["M9", 453.080, 156.000],
    ["M9", 453.080, 194.000],
    ["M9", 453.080, 198.000],
    ["M9", 453.080, 202.000],
    ["M9", 453.080, 206.000],
    ["M9", 453.080, 244.000],
    ["M9", 453.080, 248.000],
    ["M9", 453.080, 252.000],
    ["M9", 453.080, 256.000],
    ["M9", 453.080, 294.000],
    ["M9", 453.080, 298.000],
    ["M9", 453.080, 302.000],
    ["M9", 453.080, 306.000],
    ["M9", 453.080, 344.000],
    ["M9", 453.080, 348.000],
    ["M9", 453.080, 352.000],
    ["M9", 453.080, 356.000],
    ["M9", 503.080, 44.000],
    ["M9", 503.080, 48.000],
    ["M9", 503.080, 52.000],
    ["M9", 503.080, 56.000],
    ["M9", 503.080, 94.000],
    ["M9", 503.080, 98.000],
    ["M9", 503.080, 102.000],
    ["M9", 503.080, 106.000],
    ["M9", 503.080, 144.000],
    ["M9", 503.080, 148.000],
    ["M9", 503.080, 152.000],
    ["M9", 503.080, 156.000],
    ["M9", 553.080, 44.000],
    ["M9", 553.080, 48.000],
    ["M9", 553.080, 52.000],
    ["M9", 553.080, 56.000],
    ["M9", 553.080, 94.000],
    ["M9", 553.080, 98.000],
    ["M9", 553.080, 102.000],
    ["M9", 553.080, 106.000],
    ["M9", 553.080, 144.000],
    ["M9", 553.080, 148.000],
    ["M9", 553.080, 152.000],
    ["M9", 553.080, 156.000],
    ["M9", 603.080, 44.000],
    ["M9", 603.080, 48.000],
    ["M9", 603.080, 52.000],
    ["M9", 603.080, 56.000],
    ["M9", 603.080, 94.000],
    ["M9", 603.080, 98.000],
    ["M9", 603.080, 102.000],
    ["M9", 603.080, 106.000],
    ["M9", 603.080, 144.000],
    ["M9", 603.080, 148.000],
    ["M9", 603.080, 152.000],
    ["M9", 603.080, 156.000],
    ["M9", 653.080, 44.000],
    ["M9", 653.080, 48.000],
    ["M9", 653.080, 52.000],
    ["M9", 653.080, 56.000],
    ["M9", 653.080, 94.000],
    ["M9", 653.080, 98.000],
    ["M9", 653.080, 102.000],
    ["M9", 653.080, 106.000],
    ["M9", 653.080, 144.000],
    ["M9", 653.080, 148.000],
    ["M9", 653.080, 152.000],
    ["M9", 653.080, 156.000],
    ["M9", 703.080, 44.000],
    ["M9", 703.080, 48.000],
    ["M9", 703.080, 52.000],
    ["M9", 703.080, 56.000],
    ["M9", 703.080, 94.000],
    ["M9", 703.080, 98.000],
    ["M9", 703.080, 102.000],
    ["M9", 703.080, 106.000],
    ["M9", 703.080, 144.000],
    ["M9", 703.080, 148.000],
    ["M9", 703.080, 152.000],
    ["M9", 703.080, 156.000],
]
