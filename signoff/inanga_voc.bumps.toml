# ===========================================================================
# inanga_voc.bumps.toml  Bump feed points, written by flow/top/bumps.tcl
# ===========================================================================

# Generated from the placed top's M9 straps by 'make top-place'; do not edit.
[power]
sources.VDD = [
  ["M9", 18.580, 19.000],
  ["M9", 18.580, 25.000],
  ["M9", 18.580, 31.000],
  ["M9", 28.580, 19.000],
  ["M9", 28.580, 25.000],
  ["M9", 28.580, 31.000],
  ["M9", 18.580, 69.000],
  ["M9", 18.580, 75.000],
  ["M9", 18.580, 81.000],
  ["M9", 28.580, 69.000],
  ["M9", 28.580, 75.000],
  ["M9", 28.580, 81.000],
  ["M9", 18.580, 119.000],
  ["M9", 18.580, 125.000],
  ["M9", 18.580, 131.000],
  ["M9", 28.580, 119.000],
  ["M9", 28.580, 125.000],
  ["M9", 28.580, 131.000],
  ["M9", 18.580, 169.000],
  ["M9", 18.580, 175.000],
  ["M9", 18.580, 181.000],
  ["M9", 28.580, 169.000],
  ["M9", 28.580, 175.000],
  ["M9", 28.580, 181.000],
  ["M9", 18.580, 219.000],
  ["M9", 18.580, 225.000],
  ["M9", 18.580, 231.000],
  ["M9", 28.580, 219.000],
  ["M9", 28.580, 225.000],
  ["M9", 28.580, 231.000],
  ["M9", 18.580, 269.000],
  ["M9", 18.580, 275.000],
  ["M9", 18.580, 281.000],
  ["M9", 28.580, 269.000],
  ["M9", 28.580, 275.000],
  ["M9", 28.580, 281.000],
  ["M9", 18.580, 319.000],
  ["M9", 18.580, 325.000],
  ["M9", 18.580, 331.000],
  ["M9", 28.580, 319.000],
  ["M9", 28.580, 325.000],
  ["M9", 28.580, 331.000],
  ["M9", 18.580, 369.000],
  ["M9", 18.580, 375.000],
  ["M9", 18.580, 381.000],
  ["M9", 28.580, 369.000],
  ["M9", 28.580, 375.000],
  ["M9", 28.580, 381.000],
  ["M9", 18.580, 419.000],
  ["M9", 18.580, 425.000],
  ["M9", 18.580, 431.000],
  ["M9", 28.580, 419.000],
  ["M9", 28.580, 425.000],
  ["M9", 28.580, 431.000],
  ["M9", 68.580, 19.000],
  ["M9", 68.580, 25.000],
  ["M9", 68.580, 31.000],
  ["M9", 78.580, 19.000],
  ["M9", 78.580, 25.000],
  ["M9", 78.580, 31.000],
  ["M9", 68.580, 69.000],
  ["M9", 68.580, 75.000],
  ["M9", 68.580, 81.000],
  ["M9", 78.580, 69.000],
  ["M9", 78.580, 75.000],
  ["M9", 78.580, 81.000],
  ["M9", 68.580, 119.000],
  ["M9", 68.580, 125.000],
  ["M9", 68.580, 131.000],
  ["M9", 78.580, 119.000],
  ["M9", 78.580, 125.000],
  ["M9", 78.580, 131.000],
  ["M9", 68.580, 169.000],
  ["M9", 68.580, 175.000],
  ["M9", 68.580, 181.000],
  ["M9", 78.580, 169.000],
  ["M9", 78.580, 175.000],
  ["M9", 78.580, 181.000],
  ["M9", 68.580, 219.000],
  ["M9", 68.580, 225.000],
  ["M9", 68.580, 231.000],
  ["M9", 78.580, 219.000],
  ["M9", 78.580, 225.000],
  ["M9", 78.580, 231.000],
  ["M9", 68.580, 269.000],
  ["M9", 68.580, 275.000],
  ["M9", 68.580, 281.000],
  ["M9", 78.580, 269.000],
  ["M9", 78.580, 275.000],
  ["M9", 78.580, 281.000],
  ["M9", 68.580, 319.000],
  ["M9", 68.580, 325.000],
  ["M9", 68.580, 331.000],
  ["M9", 78.580, 319.000],
  ["M9", 78.580, 325.000],
  ["M9", 78.580, 331.000],
  ["M9", 68.580, 369.000],
  ["M9", 68.580, 375.000],
  ["M9", 68.580, 381.000],
  ["M9", 78.580, 369.000],
  ["M9", 78.580, 375.000],
  ["M9", 78.580, 381.000],
  ["M9", 68.580, 419.000],
  ["M9", 68.580, 425.000],
  ["M9", 68.580, 431.000],
  ["M9", 78.580, 419.000],
  ["M9", 78.580, 425.000],
  ["M9", 78.580, 431.000],
  ["M9", 118.580, 19.000],
  ["M9", 118.580, 25.000],
  ["M9", 118.580, 31.000],
  ["M9", 128.580, 19.000],
  ["M9", 128.580, 25.000],
  ["M9", 128.580, 31.000],
  ["M9", 118.580, 69.000],
  ["M9", 118.580, 75.000],
  ["M9", 118.580, 81.000],
  ["M9", 128.580, 69.000],
  ["M9", 128.580, 75.000],
  ["M9", 128.580, 81.000],
  ["M9", 118.580, 119.000],
  ["M9", 118.580, 125.000],
  ["M9", 118.580, 131.000],
  ["M9", 128.580, 119.000],
  ["M9", 128.580, 125.000],
  ["M9", 128.580, 131.000],
  ["M9", 118.580, 169.000],
  ["M9", 118.580, 175.000],
  ["M9", 118.580, 181.000],
  ["M9", 128.580, 169.000],
  ["M9", 128.580, 175.000],
  ["M9", 128.580, 181.000],
  ["M9", 118.580, 219.000],
  ["M9", 118.580, 225.000],
  ["M9", 118.580, 231.000],
  ["M9", 128.580, 219.000],
  ["M9", 128.580, 225.000],
  ["M9", 128.580, 231.000],
  ["M9", 118.580, 269.000],
  ["M9", 118.580, 275.000],
  ["M9", 118.580, 281.000],
  ["M9", 128.580, 269.000],
  ["M9", 128.580, 275.000],
  ["M9", 128.580, 281.000],
  ["M9", 118.580, 319.000],
  ["M9", 118.580, 325.000],
  ["M9", 118.580, 331.000],
  ["M9", 128.580, 319.000],
  ["M9", 128.580, 325.000],
  ["M9", 128.580, 331.000],
  ["M9", 118.580, 369.000],
  ["M9", 118.580, 375.000],
  ["M9", 118.580, 381.000],
  ["M9", 128.580, 369.000],
  ["M9", 128.580, 375.000],
  ["M9", 128.580, 381.000],
  ["M9", 118.580, 419.000],
  ["M9", 118.580, 425.000],
  ["M9", 118.580, 431.000],
  ["M9", 128.580, 419.000],
  ["M9", 128.580, 425.000],
  ["M9", 128.580, 431.000],
  ["M9", 168.580, 19.000],
  ["M9", 168.580, 25.000],
  ["M9", 168.580, 31.000],
  ["M9", 178.580, 19.000],
  ["M9", 178.580, 25.000],
  ["M9", 178.580, 31.000],
  ["M9", 168.580, 69.000],
  ["M9", 168.580, 75.000],
  ["M9", 168.580, 81.000],
  ["M9", 178.580, 69.000],
  ["M9", 178.580, 75.000],
  ["M9", 178.580, 81.000],
  ["M9", 168.580, 119.000],
  ["M9", 168.580, 125.000],
  ["M9", 168.580, 131.000],
  ["M9", 178.580, 119.000],
  ["M9", 178.580, 125.000],
  ["M9", 178.580, 131.000],
  ["M9", 168.580, 169.000],
  ["M9", 168.580, 175.000],
  ["M9", 168.580, 181.000],
  ["M9", 178.580, 169.000],
  ["M9", 178.580, 175.000],
  ["M9", 178.580, 181.000],
  ["M9", 168.580, 219.000],
  ["M9", 168.580, 225.000],
  ["M9", 168.580, 231.000],
  ["M9", 178.580, 219.000],
  ["M9", 178.580, 225.000],
  ["M9", 178.580, 231.000],
  ["M9", 168.580, 269.000],
  ["M9", 168.580, 275.000],
  ["M9", 168.580, 281.000],
  ["M9", 178.580, 269.000],
  ["M9", 178.580, 275.000],
  ["M9", 178.580, 281.000],
  ["M9", 168.580, 319.000],
  ["M9", 168.580, 325.000],
  ["M9", 168.580, 331.000],
  ["M9", 178.580, 319.000],
  ["M9", 178.580, 325.000],
  ["M9", 178.580, 331.000],
  ["M9", 168.580, 369.000],
  ["M9", 168.580, 375.000],
  ["M9", 168.580, 381.000],
  ["M9", 178.580, 369.000],
  ["M9", 178.580, 375.000],
  ["M9", 178.580, 381.000],
  ["M9", 168.580, 419.000],
  ["M9", 168.580, 425.000],
  ["M9", 168.580, 431.000],
  ["M9", 178.580, 419.000],
  ["M9", 178.580, 425.000],
  ["M9", 178.580, 431.000],
  ["M9", 218.580, 19.000],
  ["M9", 218.580, 25.000],
  ["M9", 218.580, 31.000],
  ["M9", 228.580, 19.000],
  ["M9", 228.580, 25.000],
  ["M9", 228.580, 31.000],
  ["M9", 218.580, 69.000],
  ["M9", 218.580, 75.000],
  ["M9", 218.580, 81.000],
  ["M9", 228.580, 69.000],
  ["M9", 228.580, 75.000],
  ["M9", 228.580, 81.000],
  ["M9", 218.580, 119.000],
  ["M9", 218.580, 125.000],
  ["M9", 218.580, 131.000],
  ["M9", 228.580, 119.000],
  ["M9", 228.580, 125.000],
  ["M9", 228.580, 131.000],
  ["M9", 218.580, 169.000],
  ["M9", 218.580, 175.000],
  ["M9", 218.580, 181.000],
  ["M9", 228.580, 169.000],
  ["M9", 228.580, 175.000],
  ["M9", 228.580, 181.000],
  ["M9", 218.580, 219.000],
  ["M9", 218.580, 225.000],
  ["M9", 218.580, 231.000],
  ["M9", 228.580, 219.000],
  ["M9", 228.580, 225.000],
  ["M9", 228.580, 231.000],
  ["M9", 218.580, 269.000],
  ["M9", 218.580, 275.000],
  ["M9", 218.580, 281.000],
  ["M9", 228.580, 269.000],
  ["M9", 228.580, 275.000],
  ["M9", 228.580, 281.000],
  ["M9", 218.580, 319.000],
  ["M9", 218.580, 325.000],
  ["M9", 218.580, 331.000],
  ["M9", 228.580, 319.000],
  ["M9", 228.580, 325.000],
  ["M9", 228.580, 331.000],
  ["M9", 218.580, 369.000],
  ["M9", 218.580, 375.000],
  ["M9", 218.580, 381.000],
  ["M9", 228.580, 369.000],
  ["M9", 228.580, 375.000],
  ["M9", 228.580, 381.000],
  ["M9", 218.580, 419.000],
  ["M9", 218.580, 425.000],
  ["M9", 218.580, 431.000],
  ["M9", 228.580, 419.000],
  ["M9", 228.580, 425.000],
  ["M9", 228.580, 431.000],
  ["M9", 268.580, 19.000],
  ["M9", 268.580, 25.000],
  ["M9", 268.580, 31.000],
  ["M9", 278.580, 19.000],
  ["M9", 278.580, 25.000],
  ["M9", 278.580, 31.000],
  ["M9", 268.580, 69.000],
  ["M9", 268.580, 75.000],
  ["M9", 268.580, 81.000],
  ["M9", 278.580, 69.000],
  ["M9", 278.580, 75.000],
  ["M9", 278.580, 81.000],
  ["M9", 268.580, 119.000],
  ["M9", 268.580, 125.000],
  ["M9", 268.580, 131.000],
  ["M9", 278.580, 119.000],
  ["M9", 278.580, 125.000],
  ["M9", 278.580, 131.000],
  ["M9", 268.580, 169.000],
  ["M9", 268.580, 175.000],
  ["M9", 268.580, 181.000],
  ["M9", 278.580, 169.000],
  ["M9", 278.580, 175.000],
  ["M9", 278.580, 181.000],
  ["M9", 268.580, 219.000],
  ["M9", 268.580, 225.000],
  ["M9", 268.580, 231.000],
  ["M9", 278.580, 219.000],
  ["M9", 278.580, 225.000],
  ["M9", 278.580, 231.000],
  ["M9", 268.580, 269.000],
  ["M9", 268.580, 275.000],
  ["M9", 268.580, 281.000],
  ["M9", 278.580, 269.000],
  ["M9", 278.580, 275.000],
  ["M9", 278.580, 281.000],
  ["M9", 268.580, 319.000],
  ["M9", 268.580, 325.000],
  ["M9", 268.580, 331.000],
  ["M9", 278.580, 319.000],
  ["M9", 278.580, 325.000],
  ["M9", 278.580, 331.000],
  ["M9", 268.580, 369.000],
  ["M9", 268.580, 375.000],
  ["M9", 268.580, 381.000],
  ["M9", 278.580, 369.000],
  ["M9", 278.580, 375.000],
  ["M9", 278.580, 381.000],
  ["M9", 268.580, 419.000],
  ["M9", 268.580, 425.000],
  ["M9", 268.580, 431.000],
  ["M9", 278.580, 419.000],
  ["M9", 278.580, 425.000],
  ["M9", 278.580, 431.000],
  ["M9", 318.580, 19.000],
  ["M9", 318.580, 25.000],
  ["M9", 318.580, 31.000],
  ["M9", 328.580, 19.000],
  ["M9", 328.580, 25.000],
  ["M9", 328.580, 31.000],
  ["M9", 318.580, 69.000],
  ["M9", 318.580, 75.000],
  ["M9", 318.580, 81.000],
  ["M9", 328.580, 69.000],
  ["M9", 328.580, 75.000],
  ["M9", 328.580, 81.000],
  ["M9", 318.580, 119.000],
  ["M9", 318.580, 125.000],
  ["M9", 318.580, 131.000],
  ["M9", 328.580, 119.000],
  ["M9", 328.580, 125.000],
  ["M9", 328.580, 131.000],
  ["M9", 318.580, 169.000],
  ["M9", 318.580, 175.000],
  ["M9", 318.580, 181.000],
  ["M9", 328.580, 169.000],
  ["M9", 328.580, 175.000],
  ["M9", 328.580, 181.000],
  ["M9", 318.580, 219.000],
  ["M9", 318.580, 225.000],
  ["M9", 318.580, 231.000],
  ["M9", 328.580, 219.000],
  ["M9", 328.580, 225.000],
  ["M9", 328.580, 231.000],
  ["M9", 318.580, 269.000],
  ["M9", 318.580, 275.000],
  ["M9", 318.580, 281.000],
  ["M9", 328.580, 269.000],
  ["M9", 328.580, 275.000],
  ["M9", 328.580, 281.000],
  ["M9", 318.580, 319.000],
  ["M9", 318.580, 325.000],
  ["M9", 318.580, 331.000],
  ["M9", 328.580, 319.000],
  ["M9", 328.580, 325.000],
  ["M9", 328.580, 331.000],
  ["M9", 318.580, 369.000],
  ["M9", 318.580, 375.000],
  ["M9", 318.580, 381.000],
  ["M9", 328.580, 369.000],
  ["M9", 328.580, 375.000],
  ["M9", 328.580, 381.000],
  ["M9", 318.580, 419.000],
  ["M9", 318.580, 425.000],
  ["M9", 318.580, 431.000],
  ["M9", 328.580, 419.000],
  ["M9", 328.580, 425.000],
  ["M9", 328.580, 431.000],
  ["M9", 368.580, 19.000],
  ["M9", 368.580, 25.000],
  ["M9", 368.580, 31.000],
  ["M9", 378.580, 19.000],
  ["M9", 378.580, 25.000],
  ["M9", 378.580, 31.000],
  ["M9", 368.580, 69.000],
  ["M9", 368.580, 75.000],
  ["M9", 368.580, 81.000],
  ["M9", 378.580, 69.000],
  ["M9", 378.580, 75.000],
  ["M9", 378.580, 81.000],
  ["M9", 368.580, 119.000],
  ["M9", 368.580, 125.000],
  ["M9", 368.580, 131.000],
  ["M9", 378.580, 119.000],
  ["M9", 378.580, 125.000],
  ["M9", 378.580, 131.000],
  ["M9", 368.580, 169.000],
  ["M9", 368.580, 175.000],
  ["M9", 368.580, 181.000],
  ["M9", 378.580, 169.000],
  ["M9", 378.580, 175.000],
  ["M9", 378.580, 181.000],
  ["M9", 368.580, 219.000],
  ["M9", 368.580, 225.000],
  ["M9", 368.580, 231.000],
  ["M9", 378.580, 219.000],
  ["M9", 378.580, 225.000],
  ["M9", 378.580, 231.000],
  ["M9", 368.580, 269.000],
  ["M9", 368.580, 275.000],
  ["M9", 368.580, 281.000],
  ["M9", 378.580, 269.000],
  ["M9", 378.580, 275.000],
  ["M9", 378.580, 281.000],
  ["M9", 368.580, 319.000],
  ["M9", 368.580, 325.000],
  ["M9", 368.580, 331.000],
  ["M9", 378.580, 319.000],
  ["M9", 378.580, 325.000],
  ["M9", 378.580, 331.000],
  ["M9", 368.580, 369.000],
  ["M9", 368.580, 375.000],
  ["M9", 368.580, 381.000],
  ["M9", 378.580, 369.000],
  ["M9", 378.580, 375.000],
  ["M9", 378.580, 381.000],
  ["M9", 368.580, 419.000],
  ["M9", 368.580, 425.000],
  ["M9", 368.580, 431.000],
  ["M9", 378.580, 419.000],
  ["M9", 378.580, 425.000],
  ["M9", 378.580, 431.000],
  ["M9", 418.580, 19.000],
  ["M9", 418.580, 25.000],
  ["M9", 418.580, 31.000],
  ["M9", 428.580, 19.000],
  ["M9", 428.580, 25.000],
  ["M9", 428.580, 31.000],
  ["M9", 418.580, 69.000],
  ["M9", 418.580, 75.000],
  ["M9", 418.580, 81.000],
  ["M9", 428.580, 69.000],
  ["M9", 428.580, 75.000],
  ["M9", 428.580, 81.000],
  ["M9", 418.580, 119.000],
  ["M9", 418.580, 125.000],
  ["M9", 418.580, 131.000],
  ["M9", 428.580, 119.000],
  ["M9", 428.580, 125.000],
  ["M9", 428.580, 131.000],
  ["M9", 418.580, 169.000],
  ["M9", 418.580, 175.000],
  ["M9", 418.580, 181.000],
  ["M9", 428.580, 169.000],
  ["M9", 428.580, 175.000],
  ["M9", 428.580, 181.000],
  ["M9", 418.580, 219.000],
  ["M9", 418.580, 225.000],
  ["M9", 418.580, 231.000],
  ["M9", 428.580, 219.000],
  ["M9", 428.580, 225.000],
  ["M9", 428.580, 231.000],
  ["M9", 418.580, 269.000],
  ["M9", 418.580, 275.000],
  ["M9", 418.580, 281.000],
  ["M9", 428.580, 269.000],
  ["M9", 428.580, 275.000],
  ["M9", 428.580, 281.000],
  ["M9", 418.580, 319.000],
  ["M9", 418.580, 325.000],
  ["M9", 418.580, 331.000],
  ["M9", 428.580, 319.000],
  ["M9", 428.580, 325.000],
  ["M9", 428.580, 331.000],
  ["M9", 418.580, 369.000],
  ["M9", 418.580, 375.000],
  ["M9", 418.580, 381.000],
  ["M9", 428.580, 369.000],
  ["M9", 428.580, 375.000],
  ["M9", 428.580, 381.000],
  ["M9", 418.580, 419.000],
  ["M9", 418.580, 425.000],
  ["M9", 418.580, 431.000],
  ["M9", 428.580, 419.000],
  ["M9", 428.580, 425.000],
  ["M9", 428.580, 431.000],
  ["M9", 468.580, 19.000],
  ["M9", 468.580, 25.000],
  ["M9", 468.580, 31.000],
  ["M9", 478.580, 19.000],
  ["M9", 478.580, 25.000],
  ["M9", 478.580, 31.000],
  ["M9", 468.580, 69.000],
  ["M9", 468.580, 75.000],
  ["M9", 468.580, 81.000],
  ["M9", 478.580, 69.000],
  ["M9", 478.580, 75.000],
  ["M9", 478.580, 81.000],
  ["M9", 468.580, 119.000],
  ["M9", 468.580, 125.000],
  ["M9", 468.580, 131.000],
  ["M9", 478.580, 119.000],
  ["M9", 478.580, 125.000],
  ["M9", 478.580, 131.000],
  ["M9", 468.580, 169.000],
  ["M9", 468.580, 175.000],
  ["M9", 468.580, 181.000],
  ["M9", 478.580, 169.000],
  ["M9", 478.580, 175.000],
  ["M9", 478.580, 181.000],
  ["M9", 468.580, 219.000],
  ["M9", 468.580, 225.000],
  ["M9", 468.580, 231.000],
  ["M9", 478.580, 219.000],
  ["M9", 478.580, 225.000],
  ["M9", 478.580, 231.000],
  ["M9", 468.580, 269.000],
  ["M9", 468.580, 275.000],
  ["M9", 468.580, 281.000],
  ["M9", 478.580, 269.000],
  ["M9", 478.580, 275.000],
  ["M9", 478.580, 281.000],
  ["M9", 468.580, 319.000],
  ["M9", 468.580, 325.000],
  ["M9", 468.580, 331.000],
  ["M9", 478.580, 319.000],
  ["M9", 478.580, 325.000],
  ["M9", 478.580, 331.000],
  ["M9", 468.580, 369.000],
  ["M9", 468.580, 375.000],
  ["M9", 468.580, 381.000],
  ["M9", 478.580, 369.000],
  ["M9", 478.580, 375.000],
  ["M9", 478.580, 381.000],
  ["M9", 468.580, 419.000],
  ["M9", 468.580, 425.000],
  ["M9", 468.580, 431.000],
  ["M9", 478.580, 419.000],
  ["M9", 478.580, 425.000],
  ["M9", 478.580, 431.000],
  ["M9", 518.580, 19.000],
  ["M9", 518.580, 25.000],
  ["M9", 518.580, 31.000],
  ["M9", 528.580, 19.000],
  ["M9", 528.580, 25.000],
  ["M9", 528.580, 31.000],
  ["M9", 518.580, 69.000],
  ["M9", 518.580, 75.000],
  ["M9", 518.580, 81.000],
  ["M9", 528.580, 69.000],
  ["M9", 528.580, 75.000],
  ["M9", 528.580, 81.000],
  ["M9", 518.580, 119.000],
  ["M9", 518.580, 125.000],
  ["M9", 518.580, 131.000],
  ["M9", 528.580, 119.000],
  ["M9", 528.580, 125.000],
  ["M9", 528.580, 131.000],
  ["M9", 518.580, 169.000],
  ["M9", 518.580, 175.000],
  ["M9", 518.580, 181.000],
  ["M9", 528.580, 169.000],
  ["M9", 528.580, 175.000],
  ["M9", 528.580, 181.000],
  ["M9", 518.580, 219.000],
  ["M9", 518.580, 225.000],
  ["M9", 518.580, 231.000],
  ["M9", 528.580, 219.000],
  ["M9", 528.580, 225.000],
  ["M9", 528.580, 231.000],
  ["M9", 518.580, 269.000],
  ["M9", 518.580, 275.000],
  ["M9", 518.580, 281.000],
  ["M9", 528.580, 269.000],
  ["M9", 528.580, 275.000],
  ["M9", 528.580, 281.000],
  ["M9", 518.580, 319.000],
  ["M9", 518.580, 325.000],
  ["M9", 518.580, 331.000],
  ["M9", 528.580, 319.000],
  ["M9", 528.580, 325.000],
  ["M9", 528.580, 331.000],
  ["M9", 518.580, 369.000],
  ["M9", 518.580, 375.000],
  ["M9", 518.580, 381.000],
  ["M9", 528.580, 369.000],
  ["M9", 528.580, 375.000],
  ["M9", 528.580, 381.000],
  ["M9", 518.580, 419.000],
  ["M9", 518.580, 425.000],
  ["M9", 518.580, 431.000],
  ["M9", 528.580, 419.000],
  ["M9", 528.580, 425.000],
  ["M9", 528.580, 431.000],
  ["M9", 568.580, 19.000],
  ["M9", 568.580, 25.000],
  ["M9", 568.580, 31.000],
  ["M9", 578.580, 19.000],
  ["M9", 578.580, 25.000],
  ["M9", 578.580, 31.000],
  ["M9", 568.580, 69.000],
  ["M9", 568.580, 75.000],
  ["M9", 568.580, 81.000],
  ["M9", 578.580, 69.000],
  ["M9", 578.580, 75.000],
  ["M9", 578.580, 81.000],
  ["M9", 568.580, 119.000],
  ["M9", 568.580, 125.000],
  ["M9", 568.580, 131.000],
  ["M9", 578.580, 119.000],
  ["M9", 578.580, 125.000],
  ["M9", 578.580, 131.000],
  ["M9", 568.580, 169.000],
  ["M9", 568.580, 175.000],
  ["M9", 568.580, 181.000],
  ["M9", 578.580, 169.000],
  ["M9", 578.580, 175.000],
  ["M9", 578.580, 181.000],
  ["M9", 568.580, 219.000],
  ["M9", 568.580, 225.000],
  ["M9", 568.580, 231.000],
  ["M9", 578.580, 219.000],
  ["M9", 578.580, 225.000],
  ["M9", 578.580, 231.000],
  ["M9", 568.580, 269.000],
  ["M9", 568.580, 275.000],
  ["M9", 568.580, 281.000],
  ["M9", 578.580, 269.000],
  ["M9", 578.580, 275.000],
  ["M9", 578.580, 281.000],
  ["M9", 568.580, 319.000],
  ["M9", 568.580, 325.000],
  ["M9", 568.580, 331.000],
  ["M9", 578.580, 319.000],
  ["M9", 578.580, 325.000],
  ["M9", 578.580, 331.000],
  ["M9", 568.580, 369.000],
  ["M9", 568.580, 375.000],
  ["M9", 568.580, 381.000],
  ["M9", 578.580, 369.000],
  ["M9", 578.580, 375.000],
  ["M9", 578.580, 381.000],
  ["M9", 568.580, 419.000],
  ["M9", 568.580, 425.000],
  ["M9", 568.580, 431.000],
  ["M9", 578.580, 419.000],
  ["M9", 578.580, 425.000],
  ["M9", 578.580, 431.000],
  ["M9", 618.580, 19.000],
  ["M9", 618.580, 25.000],
  ["M9", 618.580, 31.000],
  ["M9", 628.580, 19.000],
  ["M9", 628.580, 25.000],
  ["M9", 628.580, 31.000],
  ["M9", 618.580, 69.000],
  ["M9", 618.580, 75.000],
  ["M9", 618.580, 81.000],
  ["M9", 628.580, 69.000],
  ["M9", 628.580, 75.000],
  ["M9", 628.580, 81.000],
  ["M9", 618.580, 119.000],
  ["M9", 618.580, 125.000],
  ["M9", 618.580, 131.000],
  ["M9", 628.580, 119.000],
  ["M9", 628.580, 125.000],
  ["M9", 628.580, 131.000],
  ["M9", 618.580, 169.000],
  ["M9", 618.580, 175.000],
  ["M9", 618.580, 181.000],
  ["M9", 628.580, 169.000],
  ["M9", 628.580, 175.000],
  ["M9", 628.580, 181.000],
  ["M9", 618.580, 219.000],
  ["M9", 618.580, 225.000],
  ["M9", 618.580, 231.000],
  ["M9", 628.580, 219.000],
  ["M9", 628.580, 225.000],
  ["M9", 628.580, 231.000],
  ["M9", 618.580, 269.000],
  ["M9", 618.580, 275.000],
  ["M9", 618.580, 281.000],
  ["M9", 628.580, 269.000],
  ["M9", 628.580, 275.000],
  ["M9", 628.580, 281.000],
  ["M9", 618.580, 319.000],
  ["M9", 618.580, 325.000],
  ["M9", 618.580, 331.000],
  ["M9", 628.580, 319.000],
  ["M9", 628.580, 325.000],
  ["M9", 628.580, 331.000],
  ["M9", 618.580, 369.000],
  ["M9", 618.580, 375.000],
  ["M9", 618.580, 381.000],
  ["M9", 628.580, 369.000],
  ["M9", 628.580, 375.000],
  ["M9", 628.580, 381.000],
  ["M9", 618.580, 419.000],
  ["M9", 618.580, 425.000],
  ["M9", 618.580, 431.000],
  ["M9", 628.580, 419.000],
  ["M9", 628.580, 425.000],
  ["M9", 628.580, 431.000],
  ["M9", 668.580, 19.000],
  ["M9", 668.580, 25.000],
  ["M9", 668.580, 31.000],
  ["M9", 678.580, 19.000],
  ["M9", 678.580, 25.000],
  ["M9", 678.580, 31.000],
  ["M9", 668.580, 69.000],
  ["M9", 668.580, 75.000],
  ["M9", 668.580, 81.000],
  ["M9", 678.580, 69.000],
  ["M9", 678.580, 75.000],
  ["M9", 678.580, 81.000],
  ["M9", 668.580, 119.000],
  ["M9", 668.580, 125.000],
  ["M9", 668.580, 131.000],
  ["M9", 678.580, 119.000],
  ["M9", 678.580, 125.000],
  ["M9", 678.580, 131.000],
  ["M9", 668.580, 169.000],
  ["M9", 668.580, 175.000],
  ["M9", 668.580, 181.000],
  ["M9", 678.580, 169.000],
  ["M9", 678.580, 175.000],
  ["M9", 678.580, 181.000],
  ["M9", 668.580, 219.000],
  ["M9", 668.580, 225.000],
  ["M9", 668.580, 231.000],
  ["M9", 678.580, 219.000],
  ["M9", 678.580, 225.000],
  ["M9", 678.580, 231.000],
  ["M9", 668.580, 269.000],
  ["M9", 668.580, 275.000],
  ["M9", 668.580, 281.000],
  ["M9", 678.580, 269.000],
  ["M9", 678.580, 275.000],
  ["M9", 678.580, 281.000],
  ["M9", 668.580, 319.000],
  ["M9", 668.580, 325.000],
  ["M9", 668.580, 331.000],
  ["M9", 678.580, 319.000],
  ["M9", 678.580, 325.000],
  ["M9", 678.580, 331.000],
  ["M9", 668.580, 369.000],
  ["M9", 668.580, 375.000],
  ["M9", 668.580, 381.000],
  ["M9", 678.580, 369.000],
  ["M9", 678.580, 375.000],
  ["M9", 678.580, 381.000],
  ["M9", 668.580, 419.000],
  ["M9", 668.580, 425.000],
  ["M9", 668.580, 431.000],
  ["M9", 678.580, 419.000],
  ["M9", 678.580, 425.000],
  ["M9", 678.580, 431.000],
  ["M9", 718.580, 19.000],
  ["M9", 718.580, 25.000],
  ["M9", 718.580, 31.000],
  ["M9", 728.580, 19.000],
  ["M9", 728.580, 25.000],
  ["M9", 728.580, 31.000],
  ["M9", 718.580, 69.000],
  ["M9", 718.580, 75.000],
  ["M9", 718.580, 81.000],
  ["M9", 728.580, 69.000],
  ["M9", 728.580, 75.000],
  ["M9", 728.580, 81.000],
  ["M9", 718.580, 119.000],
  ["M9", 718.580, 125.000],
  ["M9", 718.580, 131.000],
  ["M9", 728.580, 119.000],
  ["M9", 728.580, 125.000],
  ["M9", 728.580, 131.000],
  ["M9", 718.580, 169.000],
  ["M9", 718.580, 175.000],
  ["M9", 718.580, 181.000],
  ["M9", 728.580, 169.000],
  ["M9", 728.580, 175.000],
  ["M9", 728.580, 181.000],
  ["M9", 718.580, 219.000],
  ["M9", 718.580, 225.000],
  ["M9", 718.580, 231.000],
  ["M9", 728.580, 219.000],
  ["M9", 728.580, 225.000],
  ["M9", 728.580, 231.000],
  ["M9", 718.580, 269.000],
  ["M9", 718.580, 275.000],
  ["M9", 718.580, 281.000],
  ["M9", 728.580, 269.000],
  ["M9", 728.580, 275.000],
  ["M9", 728.580, 281.000],
  ["M9", 718.580, 319.000],
  ["M9", 718.580, 325.000],
  ["M9", 718.580, 331.000],
  ["M9", 728.580, 319.000],
  ["M9", 728.580, 325.000],
  ["M9", 728.580, 331.000],
  ["M9", 718.580, 369.000],
  ["M9", 718.580, 375.000],
  ["M9", 718.580, 381.000],
  ["M9", 728.580, 369.000],
  ["M9", 728.580, 375.000],
  ["M9", 728.580, 381.000],
  ["M9", 718.580, 419.000],
  ["M9", 718.580, 425.000],
  ["M9", 718.580, 431.000],
  ["M9", 728.580, 419.000],
  ["M9", 728.580, 425.000],
  ["M9", 728.580, 431.000],
  ["M9", 768.580, 19.000],
  ["M9", 768.580, 25.000],
  ["M9", 768.580, 31.000],
  ["M9", 778.580, 19.000],
  ["M9", 778.580, 25.000],
  ["M9", 778.580, 31.000],
  ["M9", 768.580, 69.000],
  ["M9", 768.580, 75.000],
  ["M9", 768.580, 81.000],
  ["M9", 778.580, 69.000],
  ["M9", 778.580, 75.000],
  ["M9", 778.580, 81.000],
  ["M9", 768.580, 119.000],
  ["M9", 768.580, 125.000],
  ["M9", 768.580, 131.000],
  ["M9", 778.580, 119.000],
  ["M9", 778.580, 125.000],
  ["M9", 778.580, 131.000],
  ["M9", 768.580, 169.000],
  ["M9", 768.580, 175.000],
  ["M9", 768.580, 181.000],
  ["M9", 778.580, 169.000],
  ["M9", 778.580, 175.000],
  ["M9", 778.580, 181.000],
  ["M9", 768.580, 219.000],
  ["M9", 768.580, 225.000],
  ["M9", 768.580, 231.000],
  ["M9", 778.580, 219.000],
  ["M9", 778.580, 225.000],
  ["M9", 778.580, 231.000],
  ["M9", 768.580, 269.000],
  ["M9", 768.580, 275.000],
  ["M9", 768.580, 281.000],
  ["M9", 778.580, 269.000],
  ["M9", 778.580, 275.000],
  ["M9", 778.580, 281.000],
  ["M9", 768.580, 319.000],
  ["M9", 768.580, 325.000],
  ["M9", 768.580, 331.000],
  ["M9", 778.580, 319.000],
  ["M9", 778.580, 325.000],
  ["M9", 778.580, 331.000],
  ["M9", 768.580, 369.000],
  ["M9", 768.580, 375.000],
  ["M9", 768.580, 381.000],
  ["M9", 778.580, 369.000],
  ["M9", 778.580, 375.000],
  ["M9", 778.580, 381.000],
  ["M9", 768.580, 419.000],
  ["M9", 768.580, 425.000],
  ["M9", 768.580, 431.000],
  ["M9", 778.580, 419.000],
  ["M9", 778.580, 425.000],
  ["M9", 778.580, 431.000],
  ["M9", 818.580, 19.000],
  ["M9", 818.580, 25.000],
  ["M9", 818.580, 31.000],
  ["M9", 828.580, 19.000],
  ["M9", 828.580, 25.000],
  ["M9", 828.580, 31.000],
  ["M9", 818.580, 69.000],
  ["M9", 818.580, 75.000],
  ["M9", 818.580, 81.000],
  ["M9", 828.580, 69.000],
  ["M9", 828.580, 75.000],
  ["M9", 828.580, 81.000],
  ["M9", 818.580, 119.000],
  ["M9", 818.580, 125.000],
  ["M9", 818.580, 131.000],
  ["M9", 828.580, 119.000],
  ["M9", 828.580, 125.000],
  ["M9", 828.580, 131.000],
  ["M9", 818.580, 169.000],
  ["M9", 818.580, 175.000],
  ["M9", 818.580, 181.000],
  ["M9", 828.580, 169.000],
  ["M9", 828.580, 175.000],
  ["M9", 828.580, 181.000],
  ["M9", 818.580, 219.000],
  ["M9", 818.580, 225.000],
  ["M9", 818.580, 231.000],
  ["M9", 828.580, 219.000],
  ["M9", 828.580, 225.000],
  ["M9", 828.580, 231.000],
  ["M9", 818.580, 269.000],
  ["M9", 818.580, 275.000],
  ["M9", 818.580, 281.000],
  ["M9", 828.580, 269.000],
  ["M9", 828.580, 275.000],
  ["M9", 828.580, 281.000],
  ["M9", 818.580, 319.000],
  ["M9", 818.580, 325.000],
  ["M9", 818.580, 331.000],
  ["M9", 828.580, 319.000],
  ["M9", 828.580, 325.000],
  ["M9", 828.580, 331.000],
  ["M9", 818.580, 369.000],
  ["M9", 818.580, 375.000],
  ["M9", 818.580, 381.000],
  ["M9", 828.580, 369.000],
  ["M9", 828.580, 375.000],
  ["M9", 828.580, 381.000],
  ["M9", 818.580, 419.000],
  ["M9", 818.580, 425.000],
  ["M9", 818.580, 431.000],
  ["M9", 828.580, 419.000],
  ["M9", 828.580, 425.000],
  ["M9", 828.580, 431.000],
]
sources.VSS = [
  ["M9", 43.580, 44.000],
  ["M9", 43.580, 50.000],
  ["M9", 43.580, 56.000],
  ["M9", 53.580, 44.000],
  ["M9", 53.580, 50.000],
  ["M9", 53.580, 56.000],
  ["M9", 43.580, 94.000],
  ["M9", 43.580, 100.000],
  ["M9", 43.580, 106.000],
  ["M9", 53.580, 94.000],
  ["M9", 53.580, 100.000],
  ["M9", 53.580, 106.000],
  ["M9", 43.580, 144.000],
  ["M9", 43.580, 150.000],
  ["M9", 43.580, 156.000],
  ["M9", 53.580, 144.000],
  ["M9", 53.580, 150.000],
  ["M9", 53.580, 156.000],
  ["M9", 43.580, 194.000],
  ["M9", 43.580, 200.000],
  ["M9", 43.580, 206.000],
  ["M9", 53.580, 194.000],
  ["M9", 53.580, 200.000],
  ["M9", 53.580, 206.000],
  ["M9", 43.580, 244.000],
  ["M9", 43.580, 250.000],
  ["M9", 43.580, 256.000],
  ["M9", 53.580, 244.000],
  ["M9", 53.580, 250.000],
  ["M9", 53.580, 256.000],
  ["M9", 43.580, 294.000],
  ["M9", 43.580, 300.000],
  ["M9", 43.580, 306.000],
  ["M9", 53.580, 294.000],
  ["M9", 53.580, 300.000],
  ["M9", 53.580, 306.000],
  ["M9", 43.580, 344.000],
  ["M9", 43.580, 350.000],
  ["M9", 43.580, 356.000],
  ["M9", 53.580, 344.000],
  ["M9", 53.580, 350.000],
  ["M9", 53.580, 356.000],
  ["M9", 43.580, 394.000],
  ["M9", 43.580, 400.000],
  ["M9", 43.580, 406.000],
  ["M9", 53.580, 394.000],
  ["M9", 53.580, 400.000],
  ["M9", 53.580, 406.000],
  ["M9", 93.580, 44.000],
  ["M9", 93.580, 50.000],
  ["M9", 93.580, 56.000],
  ["M9", 103.580, 44.000],
  ["M9", 103.580, 50.000],
  ["M9", 103.580, 56.000],
  ["M9", 93.580, 94.000],
  ["M9", 93.580, 100.000],
  ["M9", 93.580, 106.000],
  ["M9", 103.580, 94.000],
  ["M9", 103.580, 100.000],
  ["M9", 103.580, 106.000],
  ["M9", 93.580, 144.000],
  ["M9", 93.580, 150.000],
  ["M9", 93.580, 156.000],
  ["M9", 103.580, 144.000],
  ["M9", 103.580, 150.000],
  ["M9", 103.580, 156.000],
  ["M9", 93.580, 194.000],
  ["M9", 93.580, 200.000],
  ["M9", 93.580, 206.000],
  ["M9", 103.580, 194.000],
  ["M9", 103.580, 200.000],
  ["M9", 103.580, 206.000],
  ["M9", 93.580, 244.000],
  ["M9", 93.580, 250.000],
  ["M9", 93.580, 256.000],
  ["M9", 103.580, 244.000],
  ["M9", 103.580, 250.000],
  ["M9", 103.580, 256.000],
  ["M9", 93.580, 294.000],
  ["M9", 93.580, 300.000],
  ["M9", 93.580, 306.000],
  ["M9", 103.580, 294.000],
  ["M9", 103.580, 300.000],
  ["M9", 103.580, 306.000],
  ["M9", 93.580, 344.000],
  ["M9", 93.580, 350.000],
  ["M9", 93.580, 356.000],
  ["M9", 103.580, 344.000],
  ["M9", 103.580, 350.000],
  ["M9", 103.580, 356.000],
  ["M9", 93.580, 394.000],
  ["M9", 93.580, 400.000],
  ["M9", 93.580, 406.000],
  ["M9", 103.580, 394.000],
  ["M9", 103.580, 400.000],
  ["M9", 103.580, 406.000],
  ["M9", 143.580, 44.000],
  ["M9", 143.580, 50.000],
  ["M9", 143.580, 56.000],
  ["M9", 153.580, 44.000],
  ["M9", 153.580, 50.000],
  ["M9", 153.580, 56.000],
  ["M9", 143.580, 94.000],
  ["M9", 143.580, 100.000],
  ["M9", 143.580, 106.000],
  ["M9", 153.580, 94.000],
  ["M9", 153.580, 100.000],
  ["M9", 153.580, 106.000],
  ["M9", 143.580, 144.000],
  ["M9", 143.580, 150.000],
  ["M9", 143.580, 156.000],
  ["M9", 153.580, 144.000],
  ["M9", 153.580, 150.000],
  ["M9", 153.580, 156.000],
  ["M9", 143.580, 194.000],
  ["M9", 143.580, 200.000],
  ["M9", 143.580, 206.000],
  ["M9", 153.580, 194.000],
  ["M9", 153.580, 200.000],
  ["M9", 153.580, 206.000],
  ["M9", 143.580, 244.000],
  ["M9", 143.580, 250.000],
  ["M9", 143.580, 256.000],
  ["M9", 153.580, 244.000],
  ["M9", 153.580, 250.000],
  ["M9", 153.580, 256.000],
  ["M9", 143.580, 294.000],
  ["M9", 143.580, 300.000],
  ["M9", 143.580, 306.000],
  ["M9", 153.580, 294.000],
  ["M9", 153.580, 300.000],
  ["M9", 153.580, 306.000],
  ["M9", 143.580, 344.000],
  ["M9", 143.580, 350.000],
  ["M9", 143.580, 356.000],
  ["M9", 153.580, 344.000],
  ["M9", 153.580, 350.000],
  ["M9", 153.580, 356.000],
  ["M9", 143.580, 394.000],
  ["M9", 143.580, 400.000],
  ["M9", 143.580, 406.000],
  ["M9", 153.580, 394.000],
  ["M9", 153.580, 400.000],
  ["M9", 153.580, 406.000],
  ["M9", 193.580, 44.000],
  ["M9", 193.580, 50.000],
  ["M9", 193.580, 56.000],
  ["M9", 203.580, 44.000],
  ["M9", 203.580, 50.000],
  ["M9", 203.580, 56.000],
  ["M9", 193.580, 94.000],
  ["M9", 193.580, 100.000],
  ["M9", 193.580, 106.000],
  ["M9", 203.580, 94.000],
  ["M9", 203.580, 100.000],
  ["M9", 203.580, 106.000],
  ["M9", 193.580, 144.000],
  ["M9", 193.580, 150.000],
  ["M9", 193.580, 156.000],
  ["M9", 203.580, 144.000],
  ["M9", 203.580, 150.000],
  ["M9", 203.580, 156.000],
  ["M9", 193.580, 194.000],
  ["M9", 193.580, 200.000],
  ["M9", 193.580, 206.000],
  ["M9", 203.580, 194.000],
  ["M9", 203.580, 200.000],
  ["M9", 203.580, 206.000],
  ["M9", 193.580, 244.000],
  ["M9", 193.580, 250.000],
  ["M9", 193.580, 256.000],
  ["M9", 203.580, 244.000],
  ["M9", 203.580, 250.000],
  ["M9", 203.580, 256.000],
  ["M9", 193.580, 294.000],
  ["M9", 193.580, 300.000],
  ["M9", 193.580, 306.000],
  ["M9", 203.580, 294.000],
  ["M9", 203.580, 300.000],
  ["M9", 203.580, 306.000],
  ["M9", 193.580, 344.000],
  ["M9", 193.580, 350.000],
  ["M9", 193.580, 356.000],
  ["M9", 203.580, 344.000],
  ["M9", 203.580, 350.000],
  ["M9", 203.580, 356.000],
  ["M9", 193.580, 394.000],
  ["M9", 193.580, 400.000],
  ["M9", 193.580, 406.000],
  ["M9", 203.580, 394.000],
  ["M9", 203.580, 400.000],
  ["M9", 203.580, 406.000],
  ["M9", 243.580, 44.000],
  ["M9", 243.580, 50.000],
  ["M9", 243.580, 56.000],
  ["M9", 253.580, 44.000],
  ["M9", 253.580, 50.000],
  ["M9", 253.580, 56.000],
  ["M9", 243.580, 94.000],
  ["M9", 243.580, 100.000],
  ["M9", 243.580, 106.000],
  ["M9", 253.580, 94.000],
  ["M9", 253.580, 100.000],
  ["M9", 253.580, 106.000],
  ["M9", 243.580, 144.000],
  ["M9", 243.580, 150.000],
  ["M9", 243.580, 156.000],
  ["M9", 253.580, 144.000],
  ["M9", 253.580, 150.000],
  ["M9", 253.580, 156.000],
  ["M9", 243.580, 194.000],
  ["M9", 243.580, 200.000],
  ["M9", 243.580, 206.000],
  ["M9", 253.580, 194.000],
  ["M9", 253.580, 200.000],
  ["M9", 253.580, 206.000],
  ["M9", 243.580, 244.000],
  ["M9", 243.580, 250.000],
  ["M9", 243.580, 256.000],
  ["M9", 253.580, 244.000],
  ["M9", 253.580, 250.000],
  ["M9", 253.580, 256.000],
  ["M9", 243.580, 294.000],
  ["M9", 243.580, 300.000],
  ["M9", 243.580, 306.000],
  ["M9", 253.580, 294.000],
  ["M9", 253.580, 300.000],
  ["M9", 253.580, 306.000],
  ["M9", 243.580, 344.000],
  ["M9", 243.580, 350.000],
  ["M9", 243.580, 356.000],
  ["M9", 253.580, 344.000],
  ["M9", 253.580, 350.000],
  ["M9", 253.580, 356.000],
  ["M9", 243.580, 394.000],
  ["M9", 243.580, 400.000],
  ["M9", 243.580, 406.000],
  ["M9", 253.580, 394.000],
  ["M9", 253.580, 400.000],
  ["M9", 253.580, 406.000],
  ["M9", 293.580, 44.000],
  ["M9", 293.580, 50.000],
  ["M9", 293.580, 56.000],
  ["M9", 303.580, 44.000],
  ["M9", 303.580, 50.000],
  ["M9", 303.580, 56.000],
  ["M9", 293.580, 94.000],
  ["M9", 293.580, 100.000],
  ["M9", 293.580, 106.000],
  ["M9", 303.580, 94.000],
  ["M9", 303.580, 100.000],
  ["M9", 303.580, 106.000],
  ["M9", 293.580, 144.000],
  ["M9", 293.580, 150.000],
  ["M9", 293.580, 156.000],
  ["M9", 303.580, 144.000],
  ["M9", 303.580, 150.000],
  ["M9", 303.580, 156.000],
  ["M9", 293.580, 194.000],
  ["M9", 293.580, 200.000],
  ["M9", 293.580, 206.000],
  ["M9", 303.580, 194.000],
  ["M9", 303.580, 200.000],
  ["M9", 303.580, 206.000],
  ["M9", 293.580, 244.000],
  ["M9", 293.580, 250.000],
  ["M9", 293.580, 256.000],
  ["M9", 303.580, 244.000],
  ["M9", 303.580, 250.000],
  ["M9", 303.580, 256.000],
  ["M9", 293.580, 294.000],
  ["M9", 293.580, 300.000],
  ["M9", 293.580, 306.000],
  ["M9", 303.580, 294.000],
  ["M9", 303.580, 300.000],
  ["M9", 303.580, 306.000],
  ["M9", 293.580, 344.000],
  ["M9", 293.580, 350.000],
  ["M9", 293.580, 356.000],
  ["M9", 303.580, 344.000],
  ["M9", 303.580, 350.000],
  ["M9", 303.580, 356.000],
  ["M9", 293.580, 394.000],
  ["M9", 293.580, 400.000],
  ["M9", 293.580, 406.000],
  ["M9", 303.580, 394.000],
  ["M9", 303.580, 400.000],
  ["M9", 303.580, 406.000],
  ["M9", 343.580, 44.000],
  ["M9", 343.580, 50.000],
  ["M9", 343.580, 56.000],
  ["M9", 353.580, 44.000],
  ["M9", 353.580, 50.000],
  ["M9", 353.580, 56.000],
  ["M9", 343.580, 94.000],
  ["M9", 343.580, 100.000],
  ["M9", 343.580, 106.000],
  ["M9", 353.580, 94.000],
  ["M9", 353.580, 100.000],
  ["M9", 353.580, 106.000],
  ["M9", 343.580, 144.000],
  ["M9", 343.580, 150.000],
  ["M9", 343.580, 156.000],
  ["M9", 353.580, 144.000],
  ["M9", 353.580, 150.000],
  ["M9", 353.580, 156.000],
  ["M9", 343.580, 194.000],
  ["M9", 343.580, 200.000],
  ["M9", 343.580, 206.000],
  ["M9", 353.580, 194.000],
  ["M9", 353.580, 200.000],
  ["M9", 353.580, 206.000],
  ["M9", 343.580, 244.000],
  ["M9", 343.580, 250.000],
  ["M9", 343.580, 256.000],
  ["M9", 353.580, 244.000],
  ["M9", 353.580, 250.000],
  ["M9", 353.580, 256.000],
  ["M9", 343.580, 294.000],
  ["M9", 343.580, 300.000],
  ["M9", 343.580, 306.000],
  ["M9", 353.580, 294.000],
  ["M9", 353.580, 300.000],
  ["M9", 353.580, 306.000],
  ["M9", 343.580, 344.000],
  ["M9", 343.580, 350.000],
  ["M9", 343.580, 356.000],
  ["M9", 353.580, 344.000],
  ["M9", 353.580, 350.000],
  ["M9", 353.580, 356.000],
  ["M9", 343.580, 394.000],
  ["M9", 343.580, 400.000],
  ["M9", 343.580, 406.000],
  ["M9", 353.580, 394.000],
  ["M9", 353.580, 400.000],
  ["M9", 353.580, 406.000],
  ["M9", 393.580, 44.000],
  ["M9", 393.580, 50.000],
  ["M9", 393.580, 56.000],
  ["M9", 403.580, 44.000],
  ["M9", 403.580, 50.000],
  ["M9", 403.580, 56.000],
  ["M9", 393.580, 94.000],
  ["M9", 393.580, 100.000],
  ["M9", 393.580, 106.000],
  ["M9", 403.580, 94.000],
  ["M9", 403.580, 100.000],
  ["M9", 403.580, 106.000],
  ["M9", 393.580, 144.000],
  ["M9", 393.580, 150.000],
  ["M9", 393.580, 156.000],
  ["M9", 403.580, 144.000],
  ["M9", 403.580, 150.000],
  ["M9", 403.580, 156.000],
  ["M9", 393.580, 194.000],
  ["M9", 393.580, 200.000],
  ["M9", 393.580, 206.000],
  ["M9", 403.580, 194.000],
  ["M9", 403.580, 200.000],
  ["M9", 403.580, 206.000],
  ["M9", 393.580, 244.000],
  ["M9", 393.580, 250.000],
  ["M9", 393.580, 256.000],
  ["M9", 403.580, 244.000],
  ["M9", 403.580, 250.000],
  ["M9", 403.580, 256.000],
  ["M9", 393.580, 294.000],
  ["M9", 393.580, 300.000],
  ["M9", 393.580, 306.000],
  ["M9", 403.580, 294.000],
  ["M9", 403.580, 300.000],
  ["M9", 403.580, 306.000],
  ["M9", 393.580, 344.000],
  ["M9", 393.580, 350.000],
  ["M9", 393.580, 356.000],
  ["M9", 403.580, 344.000],
  ["M9", 403.580, 350.000],
  ["M9", 403.580, 356.000],
  ["M9", 393.580, 394.000],
  ["M9", 393.580, 400.000],
  ["M9", 393.580, 406.000],
  ["M9", 403.580, 394.000],
  ["M9", 403.580, 400.000],
  ["M9", 403.580, 406.000],
  ["M9", 443.580, 44.000],
  ["M9", 443.580, 50.000],
  ["M9", 443.580, 56.000],
  ["M9", 453.580, 44.000],
  ["M9", 453.580, 50.000],
  ["M9", 453.580, 56.000],
  ["M9", 443.580, 94.000],
  ["M9", 443.580, 100.000],
  ["M9", 443.580, 106.000],
  ["M9", 453.580, 94.000],
  ["M9", 453.580, 100.000],
  ["M9", 453.580, 106.000],
  ["M9", 443.580, 144.000],
  ["M9", 443.580, 150.000],
  ["M9", 443.580, 156.000],
  ["M9", 453.580, 144.000],
  ["M9", 453.580, 150.000],
  ["M9", 453.580, 156.000],
  ["M9", 443.580, 194.000],
  ["M9", 443.580, 200.000],
  ["M9", 443.580, 206.000],
  ["M9", 453.580, 194.000],
  ["M9", 453.580, 200.000],
  ["M9", 453.580, 206.000],
  ["M9", 443.580, 244.000],
  ["M9", 443.580, 250.000],
  ["M9", 443.580, 256.000],
  ["M9", 453.580, 244.000],
  ["M9", 453.580, 250.000],
  ["M9", 453.580, 256.000],
  ["M9", 443.580, 294.000],
  ["M9", 443.580, 300.000],
  ["M9", 443.580, 306.000],
  ["M9", 453.580, 294.000],
  ["M9", 453.580, 300.000],
  ["M9", 453.580, 306.000],
  ["M9", 443.580, 344.000],
  ["M9", 443.580, 350.000],
  ["M9", 443.580, 356.000],
  ["M9", 453.580, 344.000],
  ["M9", 453.580, 350.000],
  ["M9", 453.580, 356.000],
  ["M9", 443.580, 394.000],
  ["M9", 443.580, 400.000],
  ["M9", 443.580, 406.000],
  ["M9", 453.580, 394.000],
  ["M9", 453.580, 400.000],
  ["M9", 453.580, 406.000],
  ["M9", 493.580, 44.000],
  ["M9", 493.580, 50.000],
  ["M9", 493.580, 56.000],
  ["M9", 503.580, 44.000],
  ["M9", 503.580, 50.000],
  ["M9", 503.580, 56.000],
  ["M9", 493.580, 94.000],
  ["M9", 493.580, 100.000],
  ["M9", 493.580, 106.000],
  ["M9", 503.580, 94.000],
  ["M9", 503.580, 100.000],
  ["M9", 503.580, 106.000],
  ["M9", 493.580, 144.000],
  ["M9", 493.580, 150.000],
  ["M9", 493.580, 156.000],
  ["M9", 503.580, 144.000],
  ["M9", 503.580, 150.000],
  ["M9", 503.580, 156.000],
  ["M9", 493.580, 194.000],
  ["M9", 493.580, 200.000],
  ["M9", 493.580, 206.000],
  ["M9", 503.580, 194.000],
  ["M9", 503.580, 200.000],
  ["M9", 503.580, 206.000],
  ["M9", 493.580, 244.000],
  ["M9", 493.580, 250.000],
  ["M9", 493.580, 256.000],
  ["M9", 503.580, 244.000],
  ["M9", 503.580, 250.000],
  ["M9", 503.580, 256.000],
  ["M9", 493.580, 294.000],
  ["M9", 493.580, 300.000],
  ["M9", 493.580, 306.000],
  ["M9", 503.580, 294.000],
  ["M9", 503.580, 300.000],
  ["M9", 503.580, 306.000],
  ["M9", 493.580, 344.000],
  ["M9", 493.580, 350.000],
  ["M9", 493.580, 356.000],
  ["M9", 503.580, 344.000],
  ["M9", 503.580, 350.000],
  ["M9", 503.580, 356.000],
  ["M9", 493.580, 394.000],
  ["M9", 493.580, 400.000],
  ["M9", 493.580, 406.000],
  ["M9", 503.580, 394.000],
  ["M9", 503.580, 400.000],
  ["M9", 503.580, 406.000],
  ["M9", 543.580, 44.000],
  ["M9", 543.580, 50.000],
  ["M9", 543.580, 56.000],
  ["M9", 553.580, 44.000],
  ["M9", 553.580, 50.000],
  ["M9", 553.580, 56.000],
  ["M9", 543.580, 94.000],
  ["M9", 543.580, 100.000],
  ["M9", 543.580, 106.000],
  ["M9", 553.580, 94.000],
  ["M9", 553.580, 100.000],
  ["M9", 553.580, 106.000],
  ["M9", 543.580, 144.000],
  ["M9", 543.580, 150.000],
  ["M9", 543.580, 156.000],
  ["M9", 553.580, 144.000],
  ["M9", 553.580, 150.000],
  ["M9", 553.580, 156.000],
  ["M9", 543.580, 194.000],
  ["M9", 543.580, 200.000],
  ["M9", 543.580, 206.000],
  ["M9", 553.580, 194.000],
  ["M9", 553.580, 200.000],
  ["M9", 553.580, 206.000],
  ["M9", 543.580, 244.000],
  ["M9", 543.580, 250.000],
  ["M9", 543.580, 256.000],
  ["M9", 553.580, 244.000],
  ["M9", 553.580, 250.000],
  ["M9", 553.580, 256.000],
  ["M9", 543.580, 294.000],
  ["M9", 543.580, 300.000],
  ["M9", 543.580, 306.000],
  ["M9", 553.580, 294.000],
  ["M9", 553.580, 300.000],
  ["M9", 553.580, 306.000],
  ["M9", 543.580, 344.000],
  ["M9", 543.580, 350.000],
  ["M9", 543.580, 356.000],
  ["M9", 553.580, 344.000],
  ["M9", 553.580, 350.000],
  ["M9", 553.580, 356.000],
  ["M9", 543.580, 394.000],
  ["M9", 543.580, 400.000],
  ["M9", 543.580, 406.000],
  ["M9", 553.580, 394.000],
  ["M9", 553.580, 400.000],
  ["M9", 553.580, 406.000],
  ["M9", 593.580, 44.000],
  ["M9", 593.580, 50.000],
  ["M9", 593.580, 56.000],
  ["M9", 603.580, 44.000],
  ["M9", 603.580, 50.000],
  ["M9", 603.580, 56.000],
  ["M9", 593.580, 94.000],
  ["M9", 593.580, 100.000],
  ["M9", 593.580, 106.000],
  ["M9", 603.580, 94.000],
  ["M9", 603.580, 100.000],
  ["M9", 603.580, 106.000],
  ["M9", 593.580, 144.000],
  ["M9", 593.580, 150.000],
  ["M9", 593.580, 156.000],
  ["M9", 603.580, 144.000],
  ["M9", 603.580, 150.000],
  ["M9", 603.580, 156.000],
  ["M9", 593.580, 194.000],
  ["M9", 593.580, 200.000],
  ["M9", 593.580, 206.000],
  ["M9", 603.580, 194.000],
  ["M9", 603.580, 200.000],
  ["M9", 603.580, 206.000],
  ["M9", 593.580, 244.000],
  ["M9", 593.580, 250.000],
  ["M9", 593.580, 256.000],
  ["M9", 603.580, 244.000],
  ["M9", 603.580, 250.000],
  ["M9", 603.580, 256.000],
  ["M9", 593.580, 294.000],
  ["M9", 593.580, 300.000],
  ["M9", 593.580, 306.000],
  ["M9", 603.580, 294.000],
  ["M9", 603.580, 300.000],
  ["M9", 603.580, 306.000],
  ["M9", 593.580, 344.000],
  ["M9", 593.580, 350.000],
  ["M9", 593.580, 356.000],
  ["M9", 603.580, 344.000],
  ["M9", 603.580, 350.000],
  ["M9", 603.580, 356.000],
  ["M9", 593.580, 394.000],
  ["M9", 593.580, 400.000],
  ["M9", 593.580, 406.000],
  ["M9", 603.580, 394.000],
  ["M9", 603.580, 400.000],
  ["M9", 603.580, 406.000],
  ["M9", 643.580, 44.000],
  ["M9", 643.580, 50.000],
  ["M9", 643.580, 56.000],
  ["M9", 653.580, 44.000],
  ["M9", 653.580, 50.000],
  ["M9", 653.580, 56.000],
  ["M9", 643.580, 94.000],
  ["M9", 643.580, 100.000],
  ["M9", 643.580, 106.000],
  ["M9", 653.580, 94.000],
  ["M9", 653.580, 100.000],
  ["M9", 653.580, 106.000],
  ["M9", 643.580, 144.000],
  ["M9", 643.580, 150.000],
  ["M9", 643.580, 156.000],
  ["M9", 653.580, 144.000],
  ["M9", 653.580, 150.000],
  ["M9", 653.580, 156.000],
  ["M9", 643.580, 194.000],
  ["M9", 643.580, 200.000],
  ["M9", 643.580, 206.000],
  ["M9", 653.580, 194.000],
  ["M9", 653.580, 200.000],
  ["M9", 653.580, 206.000],
  ["M9", 643.580, 244.000],
  ["M9", 643.580, 250.000],
  ["M9", 643.580, 256.000],
  ["M9", 653.580, 244.000],
  ["M9", 653.580, 250.000],
  ["M9", 653.580, 256.000],
  ["M9", 643.580, 294.000],
  ["M9", 643.580, 300.000],
  ["M9", 643.580, 306.000],
  ["M9", 653.580, 294.000],
  ["M9", 653.580, 300.000],
  ["M9", 653.580, 306.000],
  ["M9", 643.580, 344.000],
  ["M9", 643.580, 350.000],
  ["M9", 643.580, 356.000],
  ["M9", 653.580, 344.000],
  ["M9", 653.580, 350.000],
  ["M9", 653.580, 356.000],
  ["M9", 643.580, 394.000],
  ["M9", 643.580, 400.000],
  ["M9", 643.580, 406.000],
  ["M9", 653.580, 394.000],
  ["M9", 653.580, 400.000],
  ["M9", 653.580, 406.000],
  ["M9", 693.580, 44.000],
  ["M9", 693.580, 50.000],
  ["M9", 693.580, 56.000],
  ["M9", 703.580, 44.000],
  ["M9", 703.580, 50.000],
  ["M9", 703.580, 56.000],
  ["M9", 693.580, 94.000],
  ["M9", 693.580, 100.000],
  ["M9", 693.580, 106.000],
  ["M9", 703.580, 94.000],
  ["M9", 703.580, 100.000],
  ["M9", 703.580, 106.000],
  ["M9", 693.580, 144.000],
  ["M9", 693.580, 150.000],
  ["M9", 693.580, 156.000],
  ["M9", 703.580, 144.000],
  ["M9", 703.580, 150.000],
  ["M9", 703.580, 156.000],
  ["M9", 693.580, 194.000],
  ["M9", 693.580, 200.000],
  ["M9", 693.580, 206.000],
  ["M9", 703.580, 194.000],
  ["M9", 703.580, 200.000],
  ["M9", 703.580, 206.000],
  ["M9", 693.580, 244.000],
  ["M9", 693.580, 250.000],
  ["M9", 693.580, 256.000],
  ["M9", 703.580, 244.000],
  ["M9", 703.580, 250.000],
  ["M9", 703.580, 256.000],
  ["M9", 693.580, 294.000],
  ["M9", 693.580, 300.000],
  ["M9", 693.580, 306.000],
  ["M9", 703.580, 294.000],
  ["M9", 703.580, 300.000],
  ["M9", 703.580, 306.000],
  ["M9", 693.580, 344.000],
  ["M9", 693.580, 350.000],
  ["M9", 693.580, 356.000],
  ["M9", 703.580, 344.000],
  ["M9", 703.580, 350.000],
  ["M9", 703.580, 356.000],
  ["M9", 693.580, 394.000],
  ["M9", 693.580, 400.000],
  ["M9", 693.580, 406.000],
  ["M9", 703.580, 394.000],
  ["M9", 703.580, 400.000],
  ["M9", 703.580, 406.000],
  ["M9", 743.580, 44.000],
  ["M9", 743.580, 50.000],
  ["M9", 743.580, 56.000],
  ["M9", 753.580, 44.000],
  ["M9", 753.580, 50.000],
  ["M9", 753.580, 56.000],
  ["M9", 743.580, 94.000],
  ["M9", 743.580, 100.000],
  ["M9", 743.580, 106.000],
  ["M9", 753.580, 94.000],
  ["M9", 753.580, 100.000],
  ["M9", 753.580, 106.000],
  ["M9", 743.580, 144.000],
  ["M9", 743.580, 150.000],
  ["M9", 743.580, 156.000],
  ["M9", 753.580, 144.000],
  ["M9", 753.580, 150.000],
  ["M9", 753.580, 156.000],
  ["M9", 743.580, 194.000],
  ["M9", 743.580, 200.000],
  ["M9", 743.580, 206.000],
  ["M9", 753.580, 194.000],
  ["M9", 753.580, 200.000],
  ["M9", 753.580, 206.000],
  ["M9", 743.580, 244.000],
  ["M9", 743.580, 250.000],
  ["M9", 743.580, 256.000],
  ["M9", 753.580, 244.000],
  ["M9", 753.580, 250.000],
  ["M9", 753.580, 256.000],
  ["M9", 743.580, 294.000],
  ["M9", 743.580, 300.000],
  ["M9", 743.580, 306.000],
  ["M9", 753.580, 294.000],
  ["M9", 753.580, 300.000],
  ["M9", 753.580, 306.000],
  ["M9", 743.580, 344.000],
  ["M9", 743.580, 350.000],
  ["M9", 743.580, 356.000],
  ["M9", 753.580, 344.000],
  ["M9", 753.580, 350.000],
  ["M9", 753.580, 356.000],
  ["M9", 743.580, 394.000],
  ["M9", 743.580, 400.000],
  ["M9", 743.580, 406.000],
  ["M9", 753.580, 394.000],
  ["M9", 753.580, 400.000],
  ["M9", 753.580, 406.000],
  ["M9", 793.580, 44.000],
  ["M9", 793.580, 50.000],
  ["M9", 793.580, 56.000],
  ["M9", 803.580, 44.000],
  ["M9", 803.580, 50.000],
  ["M9", 803.580, 56.000],
  ["M9", 793.580, 94.000],
  ["M9", 793.580, 100.000],
  ["M9", 793.580, 106.000],
  ["M9", 803.580, 94.000],
  ["M9", 803.580, 100.000],
  ["M9", 803.580, 106.000],
  ["M9", 793.580, 144.000],
  ["M9", 793.580, 150.000],
  ["M9", 793.580, 156.000],
  ["M9", 803.580, 144.000],
  ["M9", 803.580, 150.000],
  ["M9", 803.580, 156.000],
  ["M9", 793.580, 194.000],
  ["M9", 793.580, 200.000],
  ["M9", 793.580, 206.000],
  ["M9", 803.580, 194.000],
  ["M9", 803.580, 200.000],
  ["M9", 803.580, 206.000],
  ["M9", 793.580, 244.000],
  ["M9", 793.580, 250.000],
  ["M9", 793.580, 256.000],
  ["M9", 803.580, 244.000],
  ["M9", 803.580, 250.000],
  ["M9", 803.580, 256.000],
  ["M9", 793.580, 294.000],
  ["M9", 793.580, 300.000],
  ["M9", 793.580, 306.000],
  ["M9", 803.580, 294.000],
  ["M9", 803.580, 300.000],
  ["M9", 803.580, 306.000],
  ["M9", 793.580, 344.000],
  ["M9", 793.580, 350.000],
  ["M9", 793.580, 356.000],
  ["M9", 803.580, 344.000],
  ["M9", 803.580, 350.000],
  ["M9", 803.580, 356.000],
  ["M9", 793.580, 394.000],
  ["M9", 793.580, 400.000],
  ["M9", 793.580, 406.000],
  ["M9", 803.580, 394.000],
  ["M9", 803.580, 400.000],
  ["M9", 803.580, 406.000],
  ["M9", 843.580, 44.000],
  ["M9", 843.580, 50.000],
  ["M9", 843.580, 56.000],
  ["M9", 853.580, 44.000],
  ["M9", 853.580, 50.000],
  ["M9", 853.580, 56.000],
  ["M9", 843.580, 94.000],
  ["M9", 843.580, 100.000],
  ["M9", 843.580, 106.000],
  ["M9", 853.580, 94.000],
  ["M9", 853.580, 100.000],
  ["M9", 853.580, 106.000],
  ["M9", 843.580, 144.000],
  ["M9", 843.580, 150.000],
  ["M9", 843.580, 156.000],
  ["M9", 853.580, 144.000],
  ["M9", 853.580, 150.000],
  ["M9", 853.580, 156.000],
  ["M9", 843.580, 194.000],
  ["M9", 843.580, 200.000],
  ["M9", 843.580, 206.000],
  ["M9", 853.580, 194.000],
  ["M9", 853.580, 200.000],
  ["M9", 853.580, 206.000],
  ["M9", 843.580, 244.000],
  ["M9", 843.580, 250.000],
  ["M9", 843.580, 256.000],
  ["M9", 853.580, 244.000],
  ["M9", 853.580, 250.000],
  ["M9", 853.580, 256.000],
  ["M9", 843.580, 294.000],
  ["M9", 843.580, 300.000],
  ["M9", 843.580, 306.000],
  ["M9", 853.580, 294.000],
  ["M9", 853.580, 300.000],
  ["M9", 853.580, 306.000],
  ["M9", 843.580, 344.000],
  ["M9", 843.580, 350.000],
  ["M9", 843.580, 356.000],
  ["M9", 853.580, 344.000],
  ["M9", 853.580, 350.000],
  ["M9", 853.580, 356.000],
  ["M9", 843.580, 394.000],
  ["M9", 843.580, 400.000],
  ["M9", 843.580, 406.000],
  ["M9", 853.580, 394.000],
  ["M9", 853.580, 400.000],
  ["M9", 853.580, 406.000],
]
