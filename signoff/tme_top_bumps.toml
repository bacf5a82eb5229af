# Written by scripts/bump_sources.tcl from the top's M9 straps. Do not edit.

[power]
sources.VDD = [
  ["M9", 40.022, 19.000],
  ["M9", 40.022, 23.000],
  ["M9", 40.022, 27.000],
  ["M9", 40.022, 31.000],
  ["M9", 40.022, 69.000],
  ["M9", 40.022, 73.000],
  ["M9", 40.022, 77.000],
  ["M9", 40.022, 81.000],
  ["M9", 40.022, 119.000],
  ["M9", 40.022, 123.000],
  ["M9", 40.022, 127.000],
  ["M9", 40.022, 131.000],
  ["M9", 40.022, 169.000],
  ["M9", 40.022, 173.000],
  ["M9", 40.022, 177.000],
  ["M9", 40.022, 181.000],
  ["M9", 40.022, 219.000],
  ["M9", 40.022, 223.000],
  ["M9", 40.022, 227.000],
  ["M9", 40.022, 231.000],
  ["M9", 90.022, 19.000],
  ["M9", 90.022, 23.000],
  ["M9", 90.022, 27.000],
  ["M9", 90.022, 31.000],
  ["M9", 90.022, 69.000],
  ["M9", 90.022, 73.000],
  ["M9", 90.022, 77.000],
  ["M9", 90.022, 81.000],
  ["M9", 90.022, 119.000],
  ["M9", 90.022, 123.000],
  ["M9", 90.022, 127.000],
  ["M9", 90.022, 131.000],
  ["M9", 90.022, 169.000],
  ["M9", 90.022, 173.000],
  ["M9", 90.022, 177.000],
  ["M9", 90.022, 181.000],
  ["M9", 90.022, 219.000],
  ["M9", 90.022, 223.000],
  ["M9", 90.022, 227.000],
  ["M9", 90.022, 231.000],
  ["M9", 140.022, 19.000],
  ["M9", 140.022, 23.000],
  ["M9", 140.022, 27.000],
  ["M9", 140.022, 31.000],
  ["M9", 140.022, 69.000],
  ["M9", 140.022, 73.000],
  ["M9", 140.022, 77.000],
  ["M9", 140.022, 81.000],
  ["M9", 140.022, 119.000],
  ["M9", 140.022, 123.000],
  ["M9", 140.022, 127.000],
  ["M9", 140.022, 131.000],
  ["M9", 140.022, 169.000],
  ["M9", 140.022, 173.000],
  ["M9", 140.022, 177.000],
  ["M9", 140.022, 181.000],
  ["M9", 140.022, 219.000],
  ["M9", 140.022, 223.000],
  ["M9", 140.022, 227.000],
  ["M9", 140.022, 231.000],
  ["M9", 190.022, 19.000],
  ["M9", 190.022, 23.000],
  ["M9", 190.022, 27.000],
  ["M9", 190.022, 31.000],
  ["M9", 190.022, 69.000],
  ["M9", 190.022, 73.000],
  ["M9", 190.022, 77.000],
  ["M9", 190.022, 81.000],
  ["M9", 190.022, 119.000],
  ["M9", 190.022, 123.000],
  ["M9", 190.022, 127.000],
  ["M9", 190.022, 131.000],
  ["M9", 190.022, 169.000],
  ["M9", 190.022, 173.000],
  ["M9", 190.022, 177.000],
  ["M9", 190.022, 181.000],
  ["M9", 190.022, 219.000],
  ["M9", 190.022, 223.000],
  ["M9", 190.022, 227.000],
  ["M9", 190.022, 231.000],
  ["M9", 240.022, 19.000],
  ["M9", 240.022, 23.000],
  ["M9", 240.022, 27.000],
  ["M9", 240.022, 31.000],
  ["M9", 240.022, 69.000],
  ["M9", 240.022, 73.000],
  ["M9", 240.022, 77.000],
  ["M9", 240.022, 81.000],
  ["M9", 240.022, 119.000],
  ["M9", 240.022, 123.000],
  ["M9", 240.022, 127.000],
  ["M9", 240.022, 131.000],
  ["M9", 240.022, 169.000],
  ["M9", 240.022, 173.000],
  ["M9", 240.022, 177.000],
  ["M9", 240.022, 181.000],
  ["M9", 240.022, 219.000],
  ["M9", 240.022, 223.000],
  ["M9", 240.022, 227.000],
  ["M9", 240.022, 231.000],
  ["M9", 290.022, 19.000],
  ["M9", 290.022, 23.000],
  ["M9", 290.022, 27.000],
  ["M9", 290.022, 31.000],
  ["M9", 290.022, 69.000],
  ["M9", 290.022, 73.000],
  ["M9", 290.022, 77.000],
  ["M9", 290.022, 81.000],
  ["M9", 290.022, 119.000],
  ["M9", 290.022, 123.000],
  ["M9", 290.022, 127.000],
  ["M9", 290.022, 131.000],
  ["M9", 290.022, 169.000],
  ["M9", 290.022, 173.000],
  ["M9", 290.022, 177.000],
  ["M9", 290.022, 181.000],
  ["M9", 290.022, 219.000],
  ["M9", 290.022, 223.000],
  ["M9", 290.022, 227.000],
  ["M9", 290.022, 231.000],
  ["M9", 340.022, 19.000],
  ["M9", 340.022, 23.000],
  ["M9", 340.022, 27.000],
  ["M9", 340.022, 31.000],
  ["M9", 340.022, 69.000],
  ["M9", 340.022, 73.000],
  ["M9", 340.022, 77.000],
  ["M9", 340.022, 81.000],
  ["M9", 340.022, 119.000],
  ["M9", 340.022, 123.000],
  ["M9", 340.022, 127.000],
  ["M9", 340.022, 131.000],
  ["M9", 340.022, 169.000],
  ["M9", 340.022, 173.000],
  ["M9", 340.022, 177.000],
  ["M9", 340.022, 181.000],
  ["M9", 340.022, 219.000],
  ["M9", 340.022, 223.000],
  ["M9", 340.022, 227.000],
  ["M9", 340.022, 231.000],
  ["M9", 390.022, 19.000],
  ["M9", 390.022, 23.000],
  ["M9", 390.022, 27.000],
  ["M9", 390.022, 31.000],
  ["M9", 390.022, 69.000],
  ["M9", 390.022, 73.000],
  ["M9", 390.022, 77.000],
  ["M9", 390.022, 81.000],
  ["M9", 390.022, 119.000],
  ["M9", 390.022, 123.000],
  ["M9", 390.022, 127.000],
  ["M9", 390.022, 131.000],
  ["M9", 390.022, 169.000],
  ["M9", 390.022, 173.000],
  ["M9", 390.022, 177.000],
  ["M9", 390.022, 181.000],
  ["M9", 390.022, 219.000],
  ["M9", 390.022, 223.000],
  ["M9", 390.022, 227.000],
  ["M9", 390.022, 231.000],
  ["M9", 440.022, 19.000],
  ["M9", 440.022, 23.000],
  ["M9", 440.022, 27.000],
  ["M9", 440.022, 31.000],
  ["M9", 440.022, 69.000],
  ["M9", 440.022, 73.000],
  ["M9", 440.022, 77.000],
  ["M9", 440.022, 81.000],
  ["M9", 440.022, 119.000],
  ["M9", 440.022, 123.000],
  ["M9", 440.022, 127.000],
  ["M9", 440.022, 131.000],
  ["M9", 440.022, 169.000],
  ["M9", 440.022, 173.000],
  ["M9", 440.022, 177.000],
  ["M9", 440.022, 181.000],
  ["M9", 440.022, 219.000],
  ["M9", 440.022, 223.000],
  ["M9", 440.022, 227.000],
  ["M9", 440.022, 231.000],
  ["M9", 490.022, 19.000],
  ["M9", 490.022, 23.000],
  ["M9", 490.022, 27.000],
  ["M9", 490.022, 31.000],
  ["M9", 490.022, 69.000],
  ["M9", 490.022, 73.000],
  ["M9", 490.022, 77.000],
  ["M9", 490.022, 81.000],
  ["M9", 490.022, 119.000],
  ["M9", 490.022, 123.000],
  ["M9", 490.022, 127.000],
  ["M9", 490.022, 131.000],
  ["M9", 490.022, 169.000],
  ["M9", 490.022, 173.000],
  ["M9", 490.022, 177.000],
  ["M9", 490.022, 181.000],
  ["M9", 490.022, 219.000],
  ["M9", 490.022, 223.000],
  ["M9", 490.022, 227.000],
  ["M9", 490.022, 231.000],
  ["M9", 540.022, 19.000],
  ["M9", 540.022, 23.000],
  ["M9", 540.022, 27.000],
  ["M9", 540.022, 31.000],
  ["M9", 540.022, 69.000],
  ["M9", 540.022, 73.000],
  ["M9", 540.022, 77.000],
  ["M9", 540.022, 81.000],
  ["M9", 540.022, 119.000],
  ["M9", 540.022, 123.000],
  ["M9", 540.022, 127.000],
  ["M9", 540.022, 131.000],
  ["M9", 540.022, 169.000],
  ["M9", 540.022, 173.000],
  ["M9", 540.022, 177.000],
  ["M9", 540.022, 181.000],
  ["M9", 540.022, 219.000],
  ["M9", 540.022, 223.000],
  ["M9", 540.022, 227.000],
  ["M9", 540.022, 231.000],
]
sources.VSS = [
  ["M9", 15.022, 44.000],
  ["M9", 15.022, 48.000],
  ["M9", 15.022, 52.000],
  ["M9", 15.022, 56.000],
  ["M9", 15.022, 94.000],
  ["M9", 15.022, 98.000],
  ["M9", 15.022, 102.000],
  ["M9", 15.022, 106.000],
  ["M9", 15.022, 144.000],
  ["M9", 15.022, 148.000],
  ["M9", 15.022, 152.000],
  ["M9", 15.022, 156.000],
  ["M9", 15.022, 194.000],
  ["M9", 15.022, 198.000],
  ["M9", 15.022, 202.000],
  ["M9", 15.022, 206.000],
  ["M9", 15.022, 244.000],
  ["M9", 15.022, 248.000],
  ["M9", 15.022, 252.000],
  ["M9", 15.022, 256.000],
  ["M9", 65.022, 44.000],
  ["M9", 65.022, 48.000],
  ["M9", 65.022, 52.000],
  ["M9", 65.022, 56.000],
  ["M9", 65.022, 94.000],
  ["M9", 65.022, 98.000],
  ["M9", 65.022, 102.000],
  ["M9", 65.022, 106.000],
  ["M9", 65.022, 144.000],
  ["M9", 65.022, 148.000],
  ["M9", 65.022, 152.000],
  ["M9", 65.022, 156.000],
  ["M9", 65.022, 194.000],
  ["M9", 65.022, 198.000],
  ["M9", 65.022, 202.000],
  ["M9", 65.022, 206.000],
  ["M9", 65.022, 244.000],
  ["M9", 65.022, 248.000],
  ["M9", 65.022, 252.000],
  ["M9", 65.022, 256.000],
  ["M9", 115.022, 44.000],
  ["M9", 115.022, 48.000],
  ["M9", 115.022, 52.000],
  ["M9", 115.022, 56.000],
  ["M9", 115.022, 94.000],
  ["M9", 115.022, 98.000],
  ["M9", 115.022, 102.000],
  ["M9", 115.022, 106.000],
  ["M9", 115.022, 144.000],
  ["M9", 115.022, 148.000],
  ["M9", 115.022, 152.000],
  ["M9", 115.022, 156.000],
  ["M9", 115.022, 194.000],
  ["M9", 115.022, 198.000],
  ["M9", 115.022, 202.000],
  ["M9", 115.022, 206.000],
  ["M9", 115.022, 244.000],
  ["M9", 115.022, 248.000],
  ["M9", 115.022, 252.000],
  ["M9", 115.022, 256.000],
  ["M9", 165.022, 44.000],
  ["M9", 165.022, 48.000],
  ["M9", 165.022, 52.000],
  ["M9", 165.022, 56.000],
  ["M9", 165.022, 94.000],
  ["M9", 165.022, 98.000],
  ["M9", 165.022, 102.000],
  ["M9", 165.022, 106.000],
  ["M9", 165.022, 144.000],
  ["M9", 165.022, 148.000],
  ["M9", 165.022, 152.000],
  ["M9", 165.022, 156.000],
  ["M9", 165.022, 194.000],
  ["M9", 165.022, 198.000],
  ["M9", 165.022, 202.000],
  ["M9", 165.022, 206.000],
  ["M9", 165.022, 244.000],
  ["M9", 165.022, 248.000],
  ["M9", 165.022, 252.000],
  ["M9", 165.022, 256.000],
  ["M9", 215.022, 44.000],
  ["M9", 215.022, 48.000],
  ["M9", 215.022, 52.000],
  ["M9", 215.022, 56.000],
  ["M9", 215.022, 94.000],
  ["M9", 215.022, 98.000],
  ["M9", 215.022, 102.000],
  ["M9", 215.022, 106.000],
  ["M9", 215.022, 144.000],
  ["M9", 215.022, 148.000],
  ["M9", 215.022, 152.000],
  ["M9", 215.022, 156.000],
  ["M9", 215.022, 194.000],
  ["M9", 215.022, 198.000],
  ["M9", 215.022, 202.000],
  ["M9", 215.022, 206.000],
  ["M9", 215.022, 244.000],
  ["M9", 215.022, 248.000],
  ["M9", 215.022, 252.000],
  ["M9", 215.022, 256.000],
  ["M9", 265.022, 44.000],
  ["M9", 265.022, 48.000],
  ["M9", 265.022, 52.000],
  ["M9", 265.022, 56.000],
  ["M9", 265.022, 94.000],
  ["M9", 265.022, 98.000],
  ["M9", 265.022, 102.000],
  ["M9", 265.022, 106.000],
  ["M9", 265.022, 144.000],
  ["M9", 265.022, 148.000],
  ["M9", 265.022, 152.000],
  ["M9", 265.022, 156.000],
  ["M9", 265.022, 194.000],
  ["M9", 265.022, 198.000],
  ["M9", 265.022, 202.000],
  ["M9", 265.022, 206.000],
  ["M9", 265.022, 244.000],
  ["M9", 265.022, 248.000],
  ["M9", 265.022, 252.000],
  ["M9", 265.022, 256.000],
  ["M9", 315.022, 44.000],
  ["M9", 315.022, 48.000],
  ["M9", 315.022, 52.000],
  ["M9", 315.022, 56.000],
  ["M9", 315.022, 94.000],
  ["M9", 315.022, 98.000],
  ["M9", 315.022, 102.000],
  ["M9", 315.022, 106.000],
  ["M9", 315.022, 144.000],
  ["M9", 315.022, 148.000],
  ["M9", 315.022, 152.000],
  ["M9", 315.022, 156.000],
  ["M9", 315.022, 194.000],
  ["M9", 315.022, 198.000],
  ["M9", 315.022, 202.000],
  ["M9", 315.022, 206.000],
  ["M9", 315.022, 244.000],
  ["M9", 315.022, 248.000],
  ["M9", 315.022, 252.000],
  ["M9", 315.022, 256.000],
  ["M9", 365.022, 44.000],
  ["M9", 365.022, 48.000],
  ["M9", 365.022, 52.000],
  ["M9", 365.022, 56.000],
  ["M9", 365.022, 94.000],
  ["M9", 365.022, 98.000],
  ["M9", 365.022, 102.000],
  ["M9", 365.022, 106.000],
  ["M9", 365.022, 144.000],
  ["M9", 365.022, 148.000],
  ["M9", 365.022, 152.000],
  ["M9", 365.022, 156.000],
  ["M9", 365.022, 194.000],
  ["M9", 365.022, 198.000],
  ["M9", 365.022, 202.000],
  ["M9", 365.022, 206.000],
  ["M9", 365.022, 244.000],
  ["M9", 365.022, 248.000],
  ["M9", 365.022, 252.000],
  ["M9", 365.022, 256.000],
  ["M9", 415.022, 44.000],
  ["M9", 415.022, 48.000],
  ["M9", 415.022, 52.000],
  ["M9", 415.022, 56.000],
  ["M9", 415.022, 94.000],
  ["M9", 415.022, 98.000],
  ["M9", 415.022, 102.000],
  ["M9", 415.022, 106.000],
  ["M9", 415.022, 144.000],
  ["M9", 415.022, 148.000],
  ["M9", 415.022, 152.000],
  ["M9", 415.022, 156.000],
  ["M9", 415.022, 194.000],
  ["M9", 415.022, 198.000],
  ["M9", 415.022, 202.000],
  ["M9", 415.022, 206.000],
  ["M9", 415.022, 244.000],
  ["M9", 415.022, 248.000],
  ["M9", 415.022, 252.000],
  ["M9", 415.022, 256.000],
  ["M9", 465.022, 44.000],
  ["M9", 465.022, 48.000],
  ["M9", 465.022, 52.000],
  ["M9", 465.022, 56.000],
  ["M9", 465.022, 94.000],
  ["M9", 465.022, 98.000],
  ["M9", 465.022, 102.000],
  ["M9", 465.022, 106.000],
  ["M9", 465.022, 144.000],
  ["M9", 465.022, 148.000],
  ["M9", 465.022, 152.000],
  ["M9", 465.022, 156.000],
  ["M9", 465.022, 194.000],
  ["M9", 465.022, 198.000],
  ["M9", 465.022, 202.000],
  ["M9", 465.022, 206.000],
  ["M9", 465.022, 244.000],
  ["M9", 465.022, 248.000],
  ["M9", 465.022, 252.000],
  ["M9", 465.022, 256.000],
  ["M9", 515.022, 44.000],
  ["M9", 515.022, 48.000],
  ["M9", 515.022, 52.000],
  ["M9", 515.022, 56.000],
  ["M9", 515.022, 94.000],
  ["M9", 515.022, 98.000],
  ["M9", 515.022, 102.000],
  ["M9", 515.022, 106.000],
  ["M9", 515.022, 144.000],
  ["M9", 515.022, 148.000],
  ["M9", 515.022, 152.000],
  ["M9", 515.022, 156.000],
  ["M9", 515.022, 194.000],
  ["M9", 515.022, 198.000],
  ["M9", 515.022, 202.000],
  ["M9", 515.022, 206.000],
  ["M9", 515.022, 244.000],
  ["M9", 515.022, 248.000],
  ["M9", 515.022, 252.000],
  ["M9", 515.022, 256.000],
]
