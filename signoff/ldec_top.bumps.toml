# ------------------------------------------------------------------------------
# ldec_top.bumps.toml
# Bump feed points, written by flow/scripts/bumps.tcl
# ------------------------------------------------------------------------------

[power]
sources.VDD = [
    ["M9", 14.048, 22.210],
    ["M9", 14.048, 26.210],
    ["M9", 14.048, 30.210],
    ["M9", 14.048, 34.210],
    ["M9", 14.048, 38.210],
    ["M9", 14.048, 62.210],
    ["M9", 14.048, 66.210],
    ["M9", 14.048, 70.210],
    ["M9", 14.048, 74.210],
    ["M9", 14.048, 78.210],
    ["M9", 14.048, 102.210],
    ["M9", 14.048, 106.210],
    ["M9", 14.048, 110.210],
    ["M9", 14.048, 114.210],
    ["M9", 14.048, 118.210],
    ["M9", 14.048, 142.210],
    ["M9", 14.048, 146.210],
    ["M9", 14.048, 150.210],
    ["M9", 14.048, 154.210],
    ["M9", 14.048, 158.210],
    ["M9", 14.048, 182.210],
    ["M9", 14.048, 186.210],
    ["M9", 14.048, 190.210],
    ["M9", 14.048, 194.210],
    ["M9", 14.048, 198.210],
    ["M9", 14.048, 222.210],
    ["M9", 14.048, 226.210],
    ["M9", 14.048, 230.210],
    ["M9", 14.048, 234.210],
    ["M9", 14.048, 238.210],
    ["M9", 14.048, 262.210],
    ["M9", 14.048, 266.210],
    ["M9", 14.048, 270.210],
    ["M9", 14.048, 274.210],
    ["M9", 14.048, 278.210],
    ["M9", 14.048, 302.210],
    ["M9", 14.048, 306.210],
    ["M9", 14.048, 310.210],
    ["M9", 14.048, 314.210],
    ["M9", 14.048, 318.210],
    ["M9", 54.048, 22.210],
    ["M9", 54.048, 26.210],
    ["M9", 54.048, 30.210],
    ["M9", 54.048, 34.210],
    ["M9", 54.048, 38.210],
    ["M9", 54.048, 62.210],
    ["M9", 54.048, 66.210],
    ["M9", 54.048, 70.210],
    ["M9", 54.048, 74.210],
    ["M9", 54.048, 78.210],
    ["M9", 54.048, 102.210],
    ["M9", 54.048, 106.210],
    ["M9", 54.048, 110.210],
    ["M9", 54.048, 114.210],
    ["M9", 54.048, 118.210],
    ["M9", 54.048, 142.210],
    ["M9", 54.048, 146.210],
    ["M9", 54.048, 150.210],
    ["M9", 54.048, 154.210],
    ["M9", 54.048, 158.210],
    ["M9", 54.048, 182.210],
    ["M9", 54.048, 186.210],
    ["M9", 54.048, 190.210],
    ["M9", 54.048, 194.210],
    ["M9", 54.048, 198.210],
    ["M9", 54.048, 222.210],
    ["M9", 54.048, 226.210],
    ["M9", 54.048, 230.210],
    ["M9", 54.048, 234.210],
    ["M9", 54.048, 238.210],
    ["M9", 54.048, 262.210],
    ["M9", 54.048, 266.210],
    ["M9", 54.048, 270.210],
    ["M9", 54.048, 274.210],
    ["M9", 54.048, 278.210],
    ["M9", 54.048, 302.210],
    ["M9", 54.048, 306.210],
    ["M9", 54.048, 310.210],
    ["M9", 54.048, 314.210],
    ["M9", 54.048, 318.210],
    ["M9", 94.048, 22.210],
    ["M9", 94.048, 26.210],
    ["M9", 94.048, 30.210],
    ["M9", 94.048, 34.210],
    ["M9", 94.048, 38.210],
    ["M9", 94.048, 62.210],
    ["M9", 94.048, 66.210],
    ["M9", 94.048, 70.210],
    ["M9", 94.048, 74.210],
    ["M9", 94.048, 78.210],
    ["M9", 94.048, 102.210],
    ["M9", 94.048, 106.210],
    ["M9", 94.048, 110.210],
    ["M9", 94.048, 114.210],
    ["M9", 94.048, 118.210],
    ["M9", 94.048, 142.210],
    ["M9", 94.048, 146.210],
    ["M9", 94.048, 150.210],
    ["M9", 94.048, 154.210],
    ["M9", 94.048, 158.210],
    ["M9", 94.048, 182.210],
    ["M9", 94.048, 186.210],
    ["M9", 94.048, 190.210],
    ["M9", 94.048, 194.210],
    ["M9", 94.048, 198.210],
    ["M9", 94.048, 222.210],
    ["M9", 94.048, 226.210],
    ["M9", 94.048, 230.210],
    ["M9", 94.048, 234.210],
    ["M9", 94.048, 238.210],
    ["M9", 94.048, 262.210],
    ["M9", 94.048, 266.210],
    ["M9", 94.048, 270.210],
    ["M9", 94.048, 274.210],
    ["M9", 94.048, 278.210],
    ["M9", 94.048, 302.210],
    ["M9", 94.048, 306.210],
    ["M9", 94.048, 310.210],
    ["M9", 94.048, 314.210],
    ["M9", 94.048, 318.210],
    ["M9", 134.048, 22.210],
    ["M9", 134.048, 26.210],
    ["M9", 134.048, 30.210],
    ["M9", 134.048, 34.210],
    ["M9", 134.048, 38.210],
    ["M9", 134.048, 62.210],
    ["M9", 134.048, 66.210],
    ["M9", 134.048, 70.210],
    ["M9", 134.048, 74.210],
    ["M9", 134.048, 78.210],
    ["M9", 134.048, 102.210],
    ["M9", 134.048, 106.210],
    ["M9", 134.048, 110.210],
    ["M9", 134.048, 114.210],
    ["M9", 134.048, 118.210],
    ["M9", 134.048, 142.210],
    ["M9", 134.048, 146.210],
    ["M9", 134.048, 150.210],
    ["M9", 134.048, 154.210],
    ["M9", 134.048, 158.210],
    ["M9", 134.048, 182.210],
    ["M9", 134.048, 186.210],
    ["M9", 134.048, 190.210],
    ["M9", 134.048, 194.210],
    ["M9", 134.048, 198.210],
    ["M9", 134.048, 222.210],
    ["M9", 134.048, 226.210],
    ["M9", 134.048, 230.210],
    ["M9", 134.048, 234.210],
    ["M9", 134.048, 238.210],
    ["M9", 134.048, 262.210],
    ["M9", 134.048, 266.210],
    ["M9", 134.048, 270.210],
    ["M9", 134.048, 274.210],
    ["M9", 134.048, 278.210],
    ["M9", 134.048, 302.210],
    ["M9", 134.048, 306.210],
    ["M9", 134.048, 310.210],
    ["M9", 134.048, 314.210],
    ["M9", 134.048, 318.210],
    ["M9", 174.048, 22.210],
    ["M9", 174.048, 26.210],
    ["M9", 174.048, 30.210],
    ["M9", 174.048, 34.210],
    ["M9", 174.048, 38.210],
    ["M9", 174.048, 62.210],
    ["M9", 174.048, 66.210],
    ["M9", 174.048, 70.210],
    ["M9", 174.048, 74.210],
    ["M9", 174.048, 78.210],
    ["M9", 174.048, 102.210],
    ["M9", 174.048, 106.210],
    ["M9", 174.048, 110.210],
    ["M9", 174.048, 114.210],
    ["M9", 174.048, 118.210],
    ["M9", 174.048, 142.210],
    ["M9", 174.048, 146.210],
    ["M9", 174.048, 150.210],
    ["M9", 174.048, 154.210],
    ["M9", 174.048, 158.210],
    ["M9", 174.048, 182.210],
    ["M9", 174.048, 186.210],
    ["M9", 174.048, 190.210],
    ["M9", 174.048, 194.210],
    ["M9", 174.048, 198.210],
    ["M9", 174.048, 222.210],
    ["M9", 174.048, 226.210],
    ["M9", 174.048, 230.210],
    ["M9", 174.048, 234.210],
    ["M9", 174.048, 238.210],
    ["M9", 174.048, 262.210],
    ["M9", 174.048, 266.210],
    ["M9", 174.048, 270.210],
    ["M9", 174.048, 274.210],
    ["M9", 174.048, 278.210],
    ["M9", 174.048, 302.210],
    ["M9", 174.048, 306.210],
    ["M9", 174.048, 310.210],
    ["M9", 174.048, 314.210],
    ["M9", 174.048, 318.210],
    ["M9", 214.048, 22.210],
    ["M9", 214.048, 26.210],
    ["M9", 214.048, 30.210],
    ["M9", 214.048, 34.210],
    ["M9", 214.048, 38.210],
    ["M9", 214.048, 62.210],
    ["M9", 214.048, 66.210],
    ["M9", 214.048, 70.210],
    ["M9", 214.048, 74.210],
    ["M9", 214.048, 78.210],
    ["M9", 214.048, 102.210],
    ["M9", 214.048, 106.210],
    ["M9", 214.048, 110.210],
    ["M9", 214.048, 114.210],
    ["M9", 214.048, 118.210],
    ["M9", 214.048, 142.210],
    ["M9", 214.048, 146.210],
    ["M9", 214.048, 150.210],
    ["M9", 214.048, 154.210],
    ["M9", 214.048, 158.210],
    ["M9", 214.048, 182.210],
    ["M9", 214.048, 186.210],
    ["M9", 214.048, 190.210],
    ["M9", 214.048, 194.210],
    ["M9", 214.048, 198.210],
    ["M9", 214.048, 222.210],
    ["M9", 214.048, 226.210],
    ["M9", 214.048, 230.210],
    ["M9", 214.048, 234.210],
    ["M9", 214.048, 238.210],
    ["M9", 214.048, 262.210],
    ["M9", 214.048, 266.210],
    ["M9", 214.048, 270.210],
    ["M9", 214.048, 274.210],
    ["M9", 214.048, 278.210],
    ["M9", 214.048, 302.210],
    ["M9", 214.048, 306.210],
    ["M9", 214.048, 310.210],
    ["M9", 214.048, 314.210],
    ["M9", 214.048, 318.210],
    ["M9", 254.048, 22.210],
    ["M9", 254.048, 26.210],
    ["M9", 254.048, 30.210],
    ["M9", 254.048, 34.210],
    ["M9", 254.048, 38.210],
    ["M9", 254.048, 62.210],
    ["M9", 254.048, 66.210],
    ["M9", 254.048, 70.210],
    ["M9", 254.048, 74.210],
    ["M9", 254.048, 78.210],
    ["M9", 254.048, 102.210],
    ["M9", 254.048, 106.210],
    ["M9", 254.048, 110.210],
    ["M9", 254.048, 114.210],
    ["M9", 254.048, 118.210],
    ["M9", 254.048, 142.210],
    ["M9", 254.048, 146.210],
    ["M9", 254.048, 150.210],
    ["M9", 254.048, 154.210],
    ["M9", 254.048, 158.210],
    ["M9", 254.048, 182.210],
    ["M9", 254.048, 186.210],
    ["M9", 254.048, 190.210],
    ["M9", 254.048, 194.210],
    ["M9", 254.048, 198.210],
    ["M9", 254.048, 222.210],
    ["M9", 254.048, 226.210],
    ["M9", 254.048, 230.210],
    ["M9", 254.048, 234.210],
    ["M9", 254.048, 238.210],
    ["M9", 254.048, 262.210],
    ["M9", 254.048, 266.210],
    ["M9", 254.048, 270.210],
    ["M9", 254.048, 274.210],
    ["M9", 254.048, 278.210],
    ["M9", 254.048, 302.210],
    ["M9", 254.048, 306.210],
    ["M9", 254.048, 310.210],
    ["M9", 254.048, 314.210],
    ["M9", 254.048, 318.210],
    ["M9", 294.048, 22.210],
    ["M9", 294.048, 26.210],
    ["M9", 294.048, 30.210],
    ["M9", 294.048, 34.210],
    ["M9", 294.048, 38.210],
    ["M9", 294.048, 62.210],
    ["M9", 294.048, 66.210],
    ["M9", 294.048, 70.210],
    ["M9", 294.048, 74.210],
    ["M9", 294.048, 78.210],
    ["M9", 294.048, 102.210],
    ["M9", 294.048, 106.210],
    ["M9", 294.048, 110.210],
    ["M9", 294.048, 114.210],
    ["M9", 294.048, 118.210],
    ["M9", 294.048, 142.210],
    ["M9", 294.048, 146.210],
    ["M9", 294.048, 150.210],
    ["M9", 294.048, 154.210],
    ["M9", 294.048, 158.210],
    ["M9", 294.048, 182.210],
    ["M9", 294.048, 186.210],
    ["M9", 294.048, 190.210],
    ["M9", 294.048, 194.210],
    ["M9", 294.048, 198.210],
    ["M9", 294.048, 222.210],
    ["M9", 294.048, 226.210],
    ["M9", 294.048, 230.210],
    ["M9", 294.048, 234.210],
    ["M9", 294.048, 238.210],
    ["M9", 294.048, 262.210],
    ["M9", 294.048, 266.210],
    ["M9", 294.048, 270.210],
    ["M9", 294.048, 274.210],
    ["M9", 294.048, 278.210],
    ["M9", 294.048, 302.210],
    ["M9", 294.048, 306.210],
    ["M9", 294.048, 310.210],
    ["M9", 294.048, 314.210],
    ["M9", 294.048, 318.210],
    ["M9", 334.048, 22.210],
    ["M9", 334.048, 26.210],
    ["M9", 334.048, 30.210],
    ["M9", 334.048, 34.210],
    ["M9", 334.048, 38.210],
    ["M9", 334.048, 62.210],
    ["M9", 334.048, 66.210],
    ["M9", 334.048, 70.210],
    ["M9", 334.048, 74.210],
    ["M9", 334.048, 78.210],
    ["M9", 334.048, 102.210],
    ["M9", 334.048, 106.210],
    ["M9", 334.048, 110.210],
    ["M9", 334.048, 114.210],
    ["M9", 334.048, 118.210],
    ["M9", 334.048, 142.210],
    ["M9", 334.048, 146.210],
    ["M9", 334.048, 150.210],
    ["M9", 334.048, 154.210],
    ["M9", 334.048, 158.210],
    ["M9", 334.048, 182.210],
    ["M9", 334.048, 186.210],
    ["M9", 334.048, 190.210],
    ["M9", 334.048, 194.210],
    ["M9", 334.048, 198.210],
    ["M9", 334.048, 222.210],
    ["M9", 334.048, 226.210],
    ["M9", 334.048, 230.210],
    ["M9", 334.048, 234.210],
    ["M9", 334.048, 238.210],
    ["M9", 334.048, 262.210],
    ["M9", 334.048, 266.210],
    ["M9", 334.048, 270.210],
    ["M9", 334.048, 274.210],
    ["M9", 334.048, 278.210],
    ["M9", 334.048, 302.210],
    ["M9", 334.048, 306.210],
    ["M9", 334.048, 310.210],
    ["M9", 334.048, 314.210],
    ["M9", 334.048, 318.210],
    ["M9", 374.048, 22.210],
    ["M9", 374.048, 26.210],
    ["M9", 374.048, 30.210],
    ["M9", 374.048, 34.210],
    ["M9", 374.048, 38.210],
    ["M9", 374.048, 62.210],
    ["M9", 374.048, 66.210],
    ["M9", 374.048, 70.210],
    ["M9", 374.048, 74.210],
    ["M9", 374.048, 78.210],
    ["M9", 374.048, 102.210],
    ["M9", 374.048, 106.210],
    ["M9", 374.048, 110.210],
    ["M9", 374.048, 114.210],
    ["M9", 374.048, 118.210],
    ["M9", 374.048, 142.210],
    ["M9", 374.048, 146.210],
    ["M9", 374.048, 150.210],
    ["M9", 374.048, 154.210],
    ["M9", 374.048, 158.210],
    ["M9", 374.048, 182.210],
    ["M9", 374.048, 186.210],
    ["M9", 374.048, 190.210],
    ["M9", 374.048, 194.210],
    ["M9", 374.048, 198.210],
    ["M9", 374.048, 222.210],
    ["M9", 374.048, 226.210],
    ["M9", 374.048, 230.210],
    ["M9", 374.048, 234.210],
    ["M9", 374.048, 238.210],
    ["M9", 374.048, 262.210],
    ["M9", 374.048, 266.210],
    ["M9", 374.048, 270.210],
    ["M9", 374.048, 274.210],
    ["M9", 374.048, 278.210],
    ["M9", 374.048, 302.210],
    ["M9", 374.048, 306.210],
    ["M9", 374.048, 310.210],
    ["M9", 374.048, 314.210],
    ["M9", 374.048, 318.210],
    ["M9", 414.048, 22.210],
    ["M9", 414.048, 26.210],
    ["M9", 414.048, 30.210],
    ["M9", 414.048, 34.210],
    ["M9", 414.048, 38.210],
    ["M9", 414.048, 62.210],
    ["M9", 414.048, 66.210],
    ["M9", 414.048, 70.210],
    ["M9", 414.048, 74.210],
    ["M9", 414.048, 78.210],
    ["M9", 414.048, 102.210],
    ["M9", 414.048, 106.210],
    ["M9", 414.048, 110.210],
    ["M9", 414.048, 114.210],
    ["M9", 414.048, 118.210],
    ["M9", 414.048, 142.210],
    ["M9", 414.048, 146.210],
    ["M9", 414.048, 150.210],
    ["M9", 414.048, 154.210],
    ["M9", 414.048, 158.210],
    ["M9", 414.048, 182.210],
    ["M9", 414.048, 186.210],
    ["M9", 414.048, 190.210],
    ["M9", 414.048, 194.210],
    ["M9", 414.048, 198.210],
    ["M9", 414.048, 222.210],
    ["M9", 414.048, 226.210],
    ["M9", 414.048, 230.210],
    ["M9", 414.048, 234.210],
    ["M9", 414.048, 238.210],
    ["M9", 414.048, 262.210],
    ["M9", 414.048, 266.210],
    ["M9", 414.048, 270.210],
    ["M9", 414.048, 274.210],
    ["M9", 414.048, 278.210],
    ["M9", 414.048, 302.210],
    ["M9", 414.048, 306.210],
    ["M9", 414.048, 310.210],
    ["M9", 414.048, 314.210],
    ["M9", 414.048, 318.210],
    ["M9", 454.048, 22.210],
    ["M9", 454.048, 26.210],
    ["M9", 454.048, 30.210],
    ["M9", 454.048, 34.210],
    ["M9", 454.048, 38.210],
    ["M9", 454.048, 62.210],
    ["M9", 454.048, 66.210],
    ["M9", 454.048, 70.210],
    ["M9", 454.048, 74.210],
    ["M9", 454.048, 78.210],
    ["M9", 454.048, 102.210],
    ["M9", 454.048, 106.210],
    ["M9", 454.048, 110.210],
    ["M9", 454.048, 114.210],
    ["M9", 454.048, 118.210],
    ["M9", 454.048, 142.210],
    ["M9", 454.048, 146.210],
    ["M9", 454.048, 150.210],
    ["M9", 454.048, 154.210],
    ["M9", 454.048, 158.210],
    ["M9", 454.048, 182.210],
    ["M9", 454.048, 186.210],
    ["M9", 454.048, 190.210],
    ["M9", 454.048, 194.210],
    ["M9", 454.048, 198.210],
    ["M9", 454.048, 222.210],
    ["M9", 454.048, 226.210],
    ["M9", 454.048, 230.210],
    ["M9", 454.048, 234.210],
    ["M9", 454.048, 238.210],
    ["M9", 454.048, 262.210],
    ["M9", 454.048, 266.210],
    ["M9", 454.048, 270.210],
    ["M9", 454.048, 274.210],
    ["M9", 454.048, 278.210],
    ["M9", 454.048, 302.210],
    ["M9", 454.048, 306.210],
    ["M9", 454.048, 310.210],
    ["M9", 454.048, 314.210],
    ["M9", 454.048, 318.210],
]
sources.VSS = [
    ["M9", 10.048, 42.210],
    ["M9", 10.048, 46.210],
    ["M9", 10.048, 50.210],
    ["M9", 10.048, 54.210],
    ["M9", 10.048, 58.210],
    ["M9", 10.048, 82.210],
    ["M9", 10.048, 86.210],
    ["M9", 10.048, 90.210],
    ["M9", 10.048, 94.210],
    ["M9", 10.048, 98.210],
    ["M9", 10.048, 122.210],
    ["M9", 10.048, 126.210],
    ["M9", 10.048, 130.210],
    ["M9", 10.048, 134.210],
    ["M9", 10.048, 138.210],
    ["M9", 10.048, 162.210],
    ["M9", 10.048, 166.210],
    ["M9", 10.048, 170.210],
    ["M9", 10.048, 174.210],
    ["M9", 10.048, 178.210],
    ["M9", 10.048, 202.210],
    ["M9", 10.048, 206.210],
    ["M9", 10.048, 210.210],
    ["M9", 10.048, 214.210],
    ["M9", 10.048, 218.210],
    ["M9", 10.048, 242.210],
    ["M9", 10.048, 246.210],
    ["M9", 10.048, 250.210],
    ["M9", 10.048, 254.210],
    ["M9", 10.048, 258.210],
    ["M9", 10.048, 282.210],
    ["M9", 10.048, 286.210],
    ["M9", 10.048, 290.210],
    ["M9", 10.048, 294.210],
    ["M9", 10.048, 298.210],
    ["M9", 50.048, 42.210],
    ["M9", 50.048, 46.210],
    ["M9", 50.048, 50.210],
    ["M9", 50.048, 54.210],
    ["M9", 50.048, 58.210],
    ["M9", 50.048, 82.210],
    ["M9", 50.048, 86.210],
    ["M9", 50.048, 90.210],
    ["M9", 50.048, 94.210],
    ["M9", 50.048, 98.210],
    ["M9", 50.048, 122.210],
    ["M9", 50.048, 126.210],
    ["M9", 50.048, 130.210],
    ["M9", 50.048, 134.210],
    ["M9", 50.048, 138.210],
    ["M9", 50.048, 162.210],
    ["M9", 50.048, 166.210],
    ["M9", 50.048, 170.210],
    ["M9", 50.048, 174.210],
    ["M9", 50.048, 178.210],
    ["M9", 50.048, 202.210],
    ["M9", 50.048, 206.210],
    ["M9", 50.048, 210.210],
    ["M9", 50.048, 214.210],
    ["M9", 50.048, 218.210],
    ["M9", 50.048, 242.210],
    ["M9", 50.048, 246.210],
    ["M9", 50.048, 250.210],
    ["M9", 50.048, 254.210],
    ["M9", 50.048, 258.210],
    ["M9", 50.048, 282.210],
    ["M9", 50.048, 286.210],
    ["M9", 50.048, 290.210],
    ["M9", 50.048, 294.210],
    ["M9", 50.048, 298.210],
    ["M9", 90.048, 42.210],
    ["M9", 90.048, 46.210],
    ["M9", 90.048, 50.210],
    ["M9", 90.048, 54.210],
    ["M9", 90.048, 58.210],
    ["M9", 90.048, 82.210],
    ["M9", 90.048, 86.210],
    ["M9", 90.048, 90.210],
    ["M9", 90.048, 94.210],
    ["M9", 90.048, 98.210],
    ["M9", 90.048, 122.210],
    ["M9", 90.048, 126.210],
    ["M9", 90.048, 130.210],
    ["M9", 90.048, 134.210],
    ["M9", 90.048, 138.210],
    ["M9", 90.048, 162.210],
    ["M9", 90.048, 166.210],
    ["M9", 90.048, 170.210],
    ["M9", 90.048, 174.210],
    ["M9", 90.048, 178.210],
    ["M9", 90.048, 202.210],
    ["M9", 90.048, 206.210],
    ["M9", 90.048, 210.210],
    ["M9", 90.048, 214.210],
    ["M9", 90.048, 218.210],
    ["M9", 90.048, 242.210],
    ["M9", 90.048, 246.210],
    ["M9", 90.048, 250.210],
    ["M9", 90.048, 254.210],
    ["M9", 90.048, 258.210],
    ["M9", 90.048, 282.210],
    ["M9", 90.048, 286.210],
    ["M9", 90.048, 290.210],
    ["M9", 90.048, 294.210],
    ["M9", 90.048, 298.210],
    ["M9", 130.048, 42.210],
    ["M9", 130.048, 46.210],
    ["M9", 130.048, 50.210],
    ["M9", 130.048, 54.210],
    ["M9", 130.048, 58.210],
    ["M9", 130.048, 82.210],
    ["M9", 130.048, 86.210],
    ["M9", 130.048, 90.210],
    ["M9", 130.048, 94.210],
    ["M9", 130.048, 98.210],
    ["M9", 130.048, 122.210],
    ["M9", 130.048, 126.210],
    ["M9", 130.048, 130.210],
    ["M9", 130.048, 134.210],
    ["M9", 130.048, 138.210],
    ["M9", 130.048, 162.210],
    ["M9", 130.048, 166.210],
    ["M9", 130.048, 170.210],
    ["M9", 130.048, 174.210],
    ["M9", 130.048, 178.210],
    ["M9", 130.048, 202.210],
    ["M9", 130.048, 206.210],
    ["M9", 130.048, 210.210],
    ["M9", 130.048, 214.210],
    ["M9", 130.048, 218.210],
    ["M9", 130.048, 242.210],
    ["M9", 130.048, 246.210],
    ["M9", 130.048, 250.210],
    ["M9", 130.048, 254.210],
    ["M9", 130.048, 258.210],
    ["M9", 130.048, 282.210],
    ["M9", 130.048, 286.210],
    ["M9", 130.048, 290.210],
    ["M9", 130.048, 294.210],
    ["M9", 130.048, 298.210],
    ["M9", 170.048, 42.210],
    ["M9", 170.048, 46.210],
    ["M9", 170.048, 50.210],
    ["M9", 170.048, 54.210],
    ["M9", 170.048, 58.210],
    ["M9", 170.048, 82.210],
    ["M9", 170.048, 86.210],
    ["M9", 170.048, 90.210],
    ["M9", 170.048, 94.210],
    ["M9", 170.048, 98.210],
    ["M9", 170.048, 122.210],
    ["M9", 170.048, 126.210],
    ["M9", 170.048, 130.210],
    ["M9", 170.048, 134.210],
    ["M9", 170.048, 138.210],
    ["M9", 170.048, 162.210],
    ["M9", 170.048, 166.210],
    ["M9", 170.048, 170.210],
    ["M9", 170.048, 174.210],
    ["M9", 170.048, 178.210],
    ["M9", 170.048, 202.210],
    ["M9", 170.048, 206.210],
    ["M9", 170.048, 210.210],
    ["M9", 170.048, 214.210],
    ["M9", 170.048, 218.210],
    ["M9", 170.048, 242.210],
    ["M9", 170.048, 246.210],
    ["M9", 170.048, 250.210],
    ["M9", 170.048, 254.210],
    ["M9", 170.048, 258.210],
    ["M9", 170.048, 282.210],
    ["M9", 170.048, 286.210],
    ["M9", 170.048, 290.210],
    ["M9", 170.048, 294.210],
    ["M9", 170.048, 298.210],
    ["M9", 210.048, 42.210],
    ["M9", 210.048, 46.210],
    ["M9", 210.048, 50.210],
    ["M9", 210.048, 54.210],
    ["M9", 210.048, 58.210],
    ["M9", 210.048, 82.210],
    ["M9", 210.048, 86.210],
    ["M9", 210.048, 90.210],
    ["M9", 210.048, 94.210],
    ["M9", 210.048, 98.210],
    ["M9", 210.048, 122.210],
    ["M9", 210.048, 126.210],
    ["M9", 210.048, 130.210],
    ["M9", 210.048, 134.210],
    ["M9", 210.048, 138.210],
    ["M9", 210.048, 162.210],
    ["M9", 210.048, 166.210],
    ["M9", 210.048, 170.210],
    ["M9", 210.048, 174.210],
    ["M9", 210.048, 178.210],
    ["M9", 210.048, 202.210],
    ["M9", 210.048, 206.210],
    ["M9", 210.048, 210.210],
    ["M9", 210.048, 214.210],
    ["M9", 210.048, 218.210],
    ["M9", 210.048, 242.210],
    ["M9", 210.048, 246.210],
    ["M9", 210.048, 250.210],
    ["M9", 210.048, 254.210],
    ["M9", 210.048, 258.210],
    ["M9", 210.048, 282.210],
    ["M9", 210.048, 286.210],
    ["M9", 210.048, 290.210],
    ["M9", 210.048, 294.210],
    ["M9", 210.048, 298.210],
    ["M9", 250.048, 42.210],
    ["M9", 250.048, 46.210],
    ["M9", 250.048, 50.210],
    ["M9", 250.048, 54.210],
    ["M9", 250.048, 58.210],
    ["M9", 250.048, 82.210],
    ["M9", 250.048, 86.210],
    ["M9", 250.048, 90.210],
    ["M9", 250.048, 94.210],
    ["M9", 250.048, 98.210],
    ["M9", 250.048, 122.210],
    ["M9", 250.048, 126.210],
    ["M9", 250.048, 130.210],
    ["M9", 250.048, 134.210],
    ["M9", 250.048, 138.210],
    ["M9", 250.048, 162.210],
    ["M9", 250.048, 166.210],
    ["M9", 250.048, 170.210],
    ["M9", 250.048, 174.210],
    ["M9", 250.048, 178.210],
    ["M9", 250.048, 202.210],
    ["M9", 250.048, 206.210],
    ["M9", 250.048, 210.210],
    ["M9", 250.048, 214.210],
    ["M9", 250.048, 218.210],
    ["M9", 250.048, 242.210],
    ["M9", 250.048, 246.210],
    ["M9", 250.048, 250.210],
    ["M9", 250.048, 254.210],
    ["M9", 250.048, 258.210],
    ["M9", 250.048, 282.210],
    ["M9", 250.048, 286.210],
    ["M9", 250.048, 290.210],
    ["M9", 250.048, 294.210],
    ["M9", 250.048, 298.210],
    ["M9", 290.048, 42.210],
    ["M9", 290.048, 46.210],
    ["M9", 290.048, 50.210],
    ["M9", 290.048, 54.210],
    ["M9", 290.048, 58.210],
    ["M9", 290.048, 82.210],
    ["M9", 290.048, 86.210],
    ["M9", 290.048, 90.210],
    ["M9", 290.048, 94.210],
    ["M9", 290.048, 98.210],
    ["M9", 290.048, 122.210],
    ["M9", 290.048, 126.210],
    ["M9", 290.048, 130.210],
    ["M9", 290.048, 134.210],
    ["M9", 290.048, 138.210],
    ["M9", 290.048, 162.210],
    ["M9", 290.048, 166.210],
    ["M9", 290.048, 170.210],
    ["M9", 290.048, 174.210],
    ["M9", 290.048, 178.210],
    ["M9", 290.048, 202.210],
    ["M9", 290.048, 206.210],
    ["M9", 290.048, 210.210],
    ["M9", 290.048, 214.210],
    ["M9", 290.048, 218.210],
    ["M9", 290.048, 242.210],
    ["M9", 290.048, 246.210],
    ["M9", 290.048, 250.210],
    ["M9", 290.048, 254.210],
    ["M9", 290.048, 258.210],
    ["M9", 290.048, 282.210],
    ["M9", 290.048, 286.210],
    ["M9", 290.048, 290.210],
    ["M9", 290.048, 294.210],
    ["M9", 290.048, 298.210],
    ["M9", 330.048, 42.210],
    ["M9", 330.048, 46.210],
    ["M9", 330.048, 50.210],
    ["M9", 330.048, 54.210],
    ["M9", 330.048, 58.210],
    ["M9", 330.048, 82.210],
    ["M9", 330.048, 86.210],
    ["M9", 330.048, 90.210],
    ["M9", 330.048, 94.210],
    ["M9", 330.048, 98.210],
    ["M9", 330.048, 122.210],
    ["M9", 330.048, 126.210],
    ["M9", 330.048, 130.210],
    ["M9", 330.048, 134.210],
    ["M9", 330.048, 138.210],
    ["M9", 330.048, 162.210],
    ["M9", 330.048, 166.210],
    ["M9", 330.048, 170.210],
    ["M9", 330.048, 174.210],
    ["M9", 330.048, 178.210],
    ["M9", 330.048, 202.210],
    ["M9", 330.048, 206.210],
    ["M9", 330.048, 210.210],
    ["M9", 330.048, 214.210],
    ["M9", 330.048, 218.210],
    ["M9", 330.048, 242.210],
    ["M9", 330.048, 246.210],
    ["M9", 330.048, 250.210],
    ["M9", 330.048, 254.210],
    ["M9", 330.048, 258.210],
    ["M9", 330.048, 282.210],
    ["M9", 330.048, 286.210],
    ["M9", 330.048, 290.210],
    ["M9", 330.048, 294.210],
    ["M9", 330.048, 298.210],
    ["M9", 370.048, 42.210],
    ["M9", 370.048, 46.210],
    ["M9", 370.048, 50.210],
    ["M9", 370.048, 54.210],
    ["M9", 370.048, 58.210],
    ["M9", 370.048, 82.210],
    ["M9", 370.048, 86.210],
    ["M9", 370.048, 90.210],
    ["M9", 370.048, 94.210],
    ["M9", 370.048, 98.210],
    ["M9", 370.048, 122.210],
    ["M9", 370.048, 126.210],
    ["M9", 370.048, 130.210],
    ["M9", 370.048, 134.210],
    ["M9", 370.048, 138.210],
    ["M9", 370.048, 162.210],
    ["M9", 370.048, 166.210],
    ["M9", 370.048, 170.210],
    ["M9", 370.048, 174.210],
    ["M9", 370.048, 178.210],
    ["M9", 370.048, 202.210],
    ["M9", 370.048, 206.210],
    ["M9", 370.048, 210.210],
    ["M9", 370.048, 214.210],
    ["M9", 370.048, 218.210],
    ["M9", 370.048, 242.210],
    ["M9", 370.048, 246.210],
    ["M9", 370.048, 250.210],
    ["M9", 370.048, 254.210],
    ["M9", 370.048, 258.210],
    ["M9", 370.048, 282.210],
    ["M9", 370.048, 286.210],
    ["M9", 370.048, 290.210],
    ["M9", 370.048, 294.210],
    ["M9", 370.048, 298.210],
    ["M9", 410.048, 42.210],
    ["M9", 410.048, 46.210],
    ["M9", 410.048, 50.210],
    ["M9", 410.048, 54.210],
    ["M9", 410.048, 58.210],
    ["M9", 410.048, 82.210],
    ["M9", 410.048, 86.210],
    ["M9", 410.048, 90.210],
    ["M9", 410.048, 94.210],
    ["M9", 410.048, 98.210],
    ["M9", 410.048, 122.210],
    ["M9", 410.048, 126.210],
    ["M9", 410.048, 130.210],
    ["M9", 410.048, 134.210],
    ["M9", 410.048, 138.210],
    ["M9", 410.048, 162.210],
    ["M9", 410.048, 166.210],
    ["M9", 410.048, 170.210],
    ["M9", 410.048, 174.210],
    ["M9", 410.048, 178.210],
    ["M9", 410.048, 202.210],
    ["M9", 410.048, 206.210],
    ["M9", 410.048, 210.210],
    ["M9", 410.048, 214.210],
    ["M9", 410.048, 218.210],
    ["M9", 410.048, 242.210],
    ["M9", 410.048, 246.210],
    ["M9", 410.048, 250.210],
    ["M9", 410.048, 254.210],
    ["M9", 410.048, 258.210],
    ["M9", 410.048, 282.210],
    ["M9", 410.048, 286.210],
    ["M9", 410.048, 290.210],
    ["M9", 410.048, 294.210],
    ["M9", 410.048, 298.210],
    ["M9", 450.048, 42.210],
    ["M9", 450.048, 46.210],
    ["M9", 450.048, 50.210],
    ["M9", 450.048, 54.210],
    ["M9", 450.048, 58.210],
    ["M9", 450.048, 82.210],
    ["M9", 450.048, 86.210],
    ["M9", 450.048, 90.210],
    ["M9", 450.048, 94.210],
    ["M9", 450.048, 98.210],
    ["M9", 450.048, 122.210],
    ["M9", 450.048, 126.210],
    ["M9", 450.048, 130.210],
    ["M9", 450.048, 134.210],
    ["M9", 450.048, 138.210],
    ["M9", 450.048, 162.210],
    ["M9", 450.048, 166.210],
    ["M9", 450.048, 170.210],
    ["M9", 450.048, 174.210],
    ["M9", 450.048, 178.210],
    ["M9", 450.048, 202.210],
    ["M9", 450.048, 206.210],
    ["M9", 450.048, 210.210],
    ["M9", 450.048, 214.210],
    ["M9", 450.048, 218.210],
    ["M9", 450.048, 242.210],
    ["M9", 450.048, 246.210],
    ["M9", 450.048, 250.210],
    ["M9", 450.048, 254.210],
    ["M9", 450.048, 258.210],
    ["M9", 450.048, 282.210],
    ["M9", 450.048, 286.210],
    ["M9", 450.048, 290.210],
    ["M9", 450.048, 294.210],
    ["M9", 450.048, 298.210],
]
