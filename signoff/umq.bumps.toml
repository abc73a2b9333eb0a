# ----------------------------------------------------------------------------
# umq.bumps.toml : supply feed points of the top, generated
# ----------------------------------------------------------------------------
# Written by scripts/bump_sources.py from the routed top; do not edit.
# Each rail's bumps lie on a 50 um square grid, VSS offset by half
# a pitch in x and y from VDD, and the array centred on the die. A bump
# feeds every M9 strap of its rail under its 16 um pad, at the
# bump's centre row.
[power]
sources.VDD = [
    ["M9", 23.540, 37.240],
    ["M9", 29.540, 37.240],
    ["M9", 23.540, 87.240],
    ["M9", 29.540, 87.240],
    ["M9", 23.540, 137.240],
    ["M9", 29.540, 137.240],
    ["M9", 23.540, 187.240],
    ["M9", 29.540, 187.240],
    ["M9", 23.540, 237.240],
    ["M9", 29.540, 237.240],
    ["M9", 71.540, 37.240],
    ["M9", 77.540, 37.240],
    ["M9", 83.540, 37.240],
    ["M9", 71.540, 87.240],
    ["M9", 77.540, 87.240],
    ["M9", 83.540, 87.240],
    ["M9", 71.540, 137.240],
    ["M9", 77.540, 137.240],
    ["M9", 83.540, 137.240],
    ["M9", 71.540, 187.240],
    ["M9", 77.540, 187.240],
    ["M9", 83.540, 187.240],
    ["M9", 71.540, 237.240],
    ["M9", 77.540, 237.240],
    ["M9", 83.540, 237.240],
    ["M9", 119.540, 37.240],
    ["M9", 125.540, 37.240],
    ["M9", 131.540, 37.240],
    ["M9", 119.540, 87.240],
    ["M9", 125.540, 87.240],
    ["M9", 131.540, 87.240],
    ["M9", 119.540, 137.240],
    ["M9", 125.540, 137.240],
    ["M9", 131.540, 137.240],
    ["M9", 119.540, 187.240],
    ["M9", 125.540, 187.240],
    ["M9", 131.540, 187.240],
    ["M9", 119.540, 237.240],
    ["M9", 125.540, 237.240],
    ["M9", 131.540, 237.240],
    ["M9", 173.540, 37.240],
    ["M9", 179.540, 37.240],
    ["M9", 173.540, 87.240],
    ["M9", 179.540, 87.240],
    ["M9", 173.540, 137.240],
    ["M9", 179.540, 137.240],
    ["M9", 173.540, 187.240],
    ["M9", 179.540, 187.240],
    ["M9", 173.540, 237.240],
    ["M9", 179.540, 237.240],
    ["M9", 221.540, 37.240],
    ["M9", 227.540, 37.240],
    ["M9", 233.540, 37.240],
    ["M9", 221.540, 87.240],
    ["M9", 227.540, 87.240],
    ["M9", 233.540, 87.240],
    ["M9", 221.540, 137.240],
    ["M9", 227.540, 137.240],
    ["M9", 233.540, 137.240],
    ["M9", 221.540, 187.240],
    ["M9", 227.540, 187.240],
    ["M9", 233.540, 187.240],
    ["M9", 221.540, 237.240],
    ["M9", 227.540, 237.240],
    ["M9", 233.540, 237.240],
    ["M9", 269.540, 37.240],
    ["M9", 275.540, 37.240],
    ["M9", 281.540, 37.240],
    ["M9", 269.540, 87.240],
    ["M9", 275.540, 87.240],
    ["M9", 281.540, 87.240],
    ["M9", 269.540, 137.240],
    ["M9", 275.540, 137.240],
    ["M9", 281.540, 137.240],
    ["M9", 269.540, 187.240],
    ["M9", 275.540, 187.240],
    ["M9", 281.540, 187.240],
    ["M9", 269.540, 237.240],
    ["M9", 275.540, 237.240],
    ["M9", 281.540, 237.240],
    ["M9", 323.540, 37.240],
    ["M9", 329.540, 37.240],
    ["M9", 323.540, 87.240],
    ["M9", 329.540, 87.240],
    ["M9", 323.540, 137.240],
    ["M9", 329.540, 137.240],
    ["M9", 323.540, 187.240],
    ["M9", 329.540, 187.240],
    ["M9", 323.540, 237.240],
    ["M9", 329.540, 237.240],
    ["M9", 371.540, 37.240],
    ["M9", 377.540, 37.240],
    ["M9", 383.540, 37.240],
    ["M9", 371.540, 87.240],
    ["M9", 377.540, 87.240],
    ["M9", 383.540, 87.240],
    ["M9", 371.540, 137.240],
    ["M9", 377.540, 137.240],
    ["M9", 383.540, 137.240],
    ["M9", 371.540, 187.240],
    ["M9", 377.540, 187.240],
    ["M9", 383.540, 187.240],
    ["M9", 371.540, 237.240],
    ["M9", 377.540, 237.240],
    ["M9", 383.540, 237.240],
    ["M9", 419.540, 37.240],
    ["M9", 425.540, 37.240],
    ["M9", 431.540, 37.240],
    ["M9", 419.540, 87.240],
    ["M9", 425.540, 87.240],
    ["M9", 431.540, 87.240],
    ["M9", 419.540, 137.240],
    ["M9", 425.540, 137.240],
    ["M9", 431.540, 137.240],
    ["M9", 419.540, 187.240],
    ["M9", 425.540, 187.240],
    ["M9", 431.540, 187.240],
    ["M9", 419.540, 237.240],
    ["M9", 425.540, 237.240],
    ["M9", 431.540, 237.240],
    ["M9", 473.540, 37.240],
    ["M9", 479.540, 37.240],
    ["M9", 473.540, 87.240],
    ["M9", 479.540, 87.240],
    ["M9", 473.540, 137.240],
    ["M9", 479.540, 137.240],
    ["M9", 473.540, 187.240],
    ["M9", 479.540, 187.240],
    ["M9", 473.540, 237.240],
    ["M9", 479.540, 237.240],
    ["M9", 521.540, 37.240],
    ["M9", 521.540, 87.240],
    ["M9", 521.540, 137.240],
    ["M9", 521.540, 187.240],
    ["M9", 521.540, 237.240],
]
sources.VSS = [
    ["M9", 2.540, 12.240],
    ["M9", 8.540, 12.240],
    ["M9", 2.540, 62.240],
    ["M9", 8.540, 62.240],
    ["M9", 2.540, 112.240],
    ["M9", 8.540, 112.240],
    ["M9", 2.540, 162.240],
    ["M9", 8.540, 162.240],
    ["M9", 2.540, 212.240],
    ["M9", 8.540, 212.240],
    ["M9", 44.540, 12.240],
    ["M9", 50.540, 12.240],
    ["M9", 56.540, 12.240],
    ["M9", 44.540, 62.240],
    ["M9", 50.540, 62.240],
    ["M9", 56.540, 62.240],
    ["M9", 44.540, 112.240],
    ["M9", 50.540, 112.240],
    ["M9", 56.540, 112.240],
    ["M9", 44.540, 162.240],
    ["M9", 50.540, 162.240],
    ["M9", 56.540, 162.240],
    ["M9", 44.540, 212.240],
    ["M9", 50.540, 212.240],
    ["M9", 56.540, 212.240],
    ["M9", 98.540, 12.240],
    ["M9", 104.540, 12.240],
    ["M9", 98.540, 62.240],
    ["M9", 104.540, 62.240],
    ["M9", 98.540, 112.240],
    ["M9", 104.540, 112.240],
    ["M9", 98.540, 162.240],
    ["M9", 104.540, 162.240],
    ["M9", 98.540, 212.240],
    ["M9", 104.540, 212.240],
    ["M9", 146.540, 12.240],
    ["M9", 152.540, 12.240],
    ["M9", 158.540, 12.240],
    ["M9", 146.540, 62.240],
    ["M9", 152.540, 62.240],
    ["M9", 158.540, 62.240],
    ["M9", 146.540, 112.240],
    ["M9", 152.540, 112.240],
    ["M9", 158.540, 112.240],
    ["M9", 146.540, 162.240],
    ["M9", 152.540, 162.240],
    ["M9", 158.540, 162.240],
    ["M9", 146.540, 212.240],
    ["M9", 152.540, 212.240],
    ["M9", 158.540, 212.240],
    ["M9", 194.540, 12.240],
    ["M9", 200.540, 12.240],
    ["M9", 206.540, 12.240],
    ["M9", 194.540, 62.240],
    ["M9", 200.540, 62.240],
    ["M9", 206.540, 62.240],
    ["M9", 194.540, 112.240],
    ["M9", 200.540, 112.240],
    ["M9", 206.540, 112.240],
    ["M9", 194.540, 162.240],
    ["M9", 200.540, 162.240],
    ["M9", 206.540, 162.240],
    ["M9", 194.540, 212.240],
    ["M9", 200.540, 212.240],
    ["M9", 206.540, 212.240],
    ["M9", 248.540, 12.240],
    ["M9", 254.540, 12.240],
    ["M9", 248.540, 62.240],
    ["M9", 254.540, 62.240],
    ["M9", 248.540, 112.240],
    ["M9", 254.540, 112.240],
    ["M9", 248.540, 162.240],
    ["M9", 254.540, 162.240],
    ["M9", 248.540, 212.240],
    ["M9", 254.540, 212.240],
    ["M9", 296.540, 12.240],
    ["M9", 302.540, 12.240],
    ["M9", 308.540, 12.240],
    ["M9", 296.540, 62.240],
    ["M9", 302.540, 62.240],
    ["M9", 308.540, 62.240],
    ["M9", 296.540, 112.240],
    ["M9", 302.540, 112.240],
    ["M9", 308.540, 112.240],
    ["M9", 296.540, 162.240],
    ["M9", 302.540, 162.240],
    ["M9", 308.540, 162.240],
    ["M9", 296.540, 212.240],
    ["M9", 302.540, 212.240],
    ["M9", 308.540, 212.240],
    ["M9", 344.540, 12.240],
    ["M9", 350.540, 12.240],
    ["M9", 356.540, 12.240],
    ["M9", 344.540, 62.240],
    ["M9", 350.540, 62.240],
    ["M9", 356.540, 62.240],
    ["M9", 344.540, 112.240],
    ["M9", 350.540, 112.240],
    ["M9", 356.540, 112.240],
    ["M9", 344.540, 162.240],
    ["M9", 350.540, 162.240],
    ["M9", 356.540, 162.240],
    ["M9", 344.540, 212.240],
    ["M9", 350.540, 212.240],
    ["M9", 356.540, 212.240],
    ["M9", 398.540, 12.240],
    ["M9", 404.540, 12.240],
    ["M9", 398.540, 62.240],
    ["M9", 404.540, 62.240],
    ["M9", 398.540, 112.240],
    ["M9", 404.540, 112.240],
    ["M9", 398.540, 162.240],
    ["M9", 404.540, 162.240],
    ["M9", 398.540, 212.240],
    ["M9", 404.540, 212.240],
    ["M9", 446.540, 12.240],
    ["M9", 452.540, 12.240],
    ["M9", 458.540, 12.240],
    ["M9", 446.540, 62.240],
    ["M9", 452.540, 62.240],
    ["M9", 458.540, 62.240],
    ["M9", 446.540, 112.240],
    ["M9", 452.540, 112.240],
    ["M9", 458.540, 112.240],
    ["M9", 446.540, 162.240],
    ["M9", 452.540, 162.240],
    ["M9", 458.540, 162.240],
    ["M9", 446.540, 212.240],
    ["M9", 452.540, 212.240],
    ["M9", 458.540, 212.240],
    ["M9", 494.540, 12.240],
    ["M9", 500.540, 12.240],
    ["M9", 506.540, 12.240],
    ["M9", 494.540, 62.240],
    ["M9", 500.540, 62.240],
    ["M9", 506.540, 62.240],
    ["M9", 494.540, 112.240],
    ["M9", 500.540, 112.240],
    ["M9", 506.540, 112.240],
    ["M9", 494.540, 162.240],
    ["M9", 500.540, 162.240],
    ["M9", 506.540, 162.240],
    ["M9", 494.540, 212.240],
    ["M9", 500.540, 212.240],
    ["M9", 506.540, 212.240],
]
