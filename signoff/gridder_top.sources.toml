# Bump feed points of gridder_top for the drop analysis, written by flow/pdn.tcl
[power]
sources.VDD = [["M9", 22.160, 6.000], ["M9", 22.160, 10.000], ["M9", 22.160, 14.000], ["M9", 14.160, 6.000], ["M9", 14.160, 10.000], ["M9", 14.160, 14.000], ["M9", 6.160, 6.000], ["M9", 6.160, 10.000], ["M9", 6.160, 14.000], ["M9", 22.160, 42.000], ["M9", 22.160, 46.000], ["M9", 22.160, 50.000], ["M9", 22.160, 54.000], ["M9", 14.160, 42.000], ["M9", 14.160, 46.000], ["M9", 14.160, 50.000], ["M9", 14.160, 54.000], ["M9", 6.160, 42.000], ["M9", 6.160, 46.000], ["M9", 6.160, 50.000], ["M9", 6.160, 54.000], ["M9", 22.160, 82.000], ["M9", 22.160, 86.000], ["M9", 22.160, 90.000], ["M9", 22.160, 94.000], ["M9", 14.160, 82.000], ["M9", 14.160, 86.000], ["M9", 14.160, 90.000], ["M9", 14.160, 94.000], ["M9", 6.160, 82.000], ["M9", 6.160, 86.000], ["M9", 6.160, 90.000], ["M9", 6.160, 94.000], ["M9", 22.160, 122.000], ["M9", 22.160, 126.000], ["M9", 22.160, 130.000], ["M9", 22.160, 134.000], ["M9", 14.160, 122.000], ["M9", 14.160, 126.000], ["M9", 14.160, 130.000], ["M9", 14.160, 134.000], ["M9", 6.160, 122.000], ["M9", 6.160, 126.000], ["M9", 6.160, 130.000], ["M9", 6.160, 134.000], ["M9", 22.160, 162.000], ["M9", 22.160, 166.000], ["M9", 22.160, 170.000], ["M9", 22.160, 174.000], ["M9", 14.160, 162.000], ["M9", 14.160, 166.000], ["M9", 14.160, 170.000], ["M9", 14.160, 174.000], ["M9", 6.160, 162.000], ["M9", 6.160, 166.000], ["M9", 6.160, 170.000], ["M9", 6.160, 174.000], ["M9", 22.160, 202.000], ["M9", 22.160, 206.000], ["M9", 22.160, 210.000], ["M9", 22.160, 214.000], ["M9", 14.160, 202.000], ["M9", 14.160, 206.000], ["M9", 14.160, 210.000], ["M9", 14.160, 214.000], ["M9", 6.160, 202.000], ["M9", 6.160, 206.000], ["M9", 6.160, 210.000], ["M9", 6.160, 214.000], ["M9", 62.160, 6.000], ["M9", 62.160, 10.000], ["M9", 62.160, 14.000], ["M9", 54.160, 6.000], ["M9", 54.160, 10.000], ["M9", 54.160, 14.000], ["M9", 46.160, 6.000], ["M9", 46.160, 10.000], ["M9", 46.160, 14.000], ["M9", 62.160, 42.000], ["M9", 62.160, 46.000], ["M9", 62.160, 50.000], ["M9", 62.160, 54.000], ["M9", 54.160, 42.000], ["M9", 54.160, 46.000], ["M9", 54.160, 50.000], ["M9", 54.160, 54.000], ["M9", 46.160, 42.000], ["M9", 46.160, 46.000], ["M9", 46.160, 50.000], ["M9", 46.160, 54.000], ["M9", 62.160, 82.000], ["M9", 62.160, 86.000], ["M9", 62.160, 90.000], ["M9", 62.160, 94.000], ["M9", 54.160, 82.000], ["M9", 54.160, 86.000], ["M9", 54.160, 90.000], ["M9", 54.160, 94.000], ["M9", 46.160, 82.000], ["M9", 46.160, 86.000], ["M9", 46.160, 90.000], ["M9", 46.160, 94.000], ["M9", 62.160, 122.000], ["M9", 62.160, 126.000], ["M9", 62.160, 130.000], ["M9", 62.160, 134.000], ["M9", 54.160, 122.000], ["M9", 54.160, 126.000], ["M9", 54.160, 130.000], ["M9", 54.160, 134.000], ["M9", 46.160, 122.000], ["M9", 46.160, 126.000], ["M9", 46.160, 130.000], ["M9", 46.160, 134.000], ["M9", 62.160, 162.000], ["M9", 62.160, 166.000], ["M9", 62.160, 170.000], ["M9", 62.160, 174.000], ["M9", 54.160, 162.000], ["M9", 54.160, 166.000], ["M9", 54.160, 170.000], ["M9", 54.160, 174.000], ["M9", 46.160, 162.000], ["M9", 46.160, 166.000], ["M9", 46.160, 170.000], ["M9", 46.160, 174.000], ["M9", 62.160, 202.000], ["M9", 62.160, 206.000], ["M9", 62.160, 210.000], ["M9", 62.160, 214.000], ["M9", 54.160, 202.000], ["M9", 54.160, 206.000], ["M9", 54.160, 210.000], ["M9", 54.160, 214.000], ["M9", 46.160, 202.000], ["M9", 46.160, 206.000], ["M9", 46.160, 210.000], ["M9", 46.160, 214.000], ["M9", 102.160, 6.000], ["M9", 102.160, 10.000], ["M9", 102.160, 14.000], ["M9", 94.160, 6.000], ["M9", 94.160, 10.000], ["M9", 94.160, 14.000], ["M9", 86.160, 6.000], ["M9", 86.160, 10.000], ["M9", 86.160, 14.000], ["M9", 102.160, 42.000], ["M9", 102.160, 46.000], ["M9", 102.160, 50.000], ["M9", 102.160, 54.000], ["M9", 94.160, 42.000], ["M9", 94.160, 46.000], ["M9", 94.160, 50.000], ["M9", 94.160, 54.000], ["M9", 86.160, 42.000], ["M9", 86.160, 46.000], ["M9", 86.160, 50.000], ["M9", 86.160, 54.000], ["M9", 102.160, 82.000], ["M9", 102.160, 86.000], ["M9", 102.160, 90.000], ["M9", 102.160, 94.000], ["M9", 94.160, 82.000], ["M9", 94.160, 86.000], ["M9", 94.160, 90.000], ["M9", 94.160, 94.000], ["M9", 86.160, 82.000], ["M9", 86.160, 86.000], ["M9", 86.160, 90.000], ["M9", 86.160, 94.000], ["M9", 102.160, 122.000], ["M9", 102.160, 126.000], ["M9", 102.160, 130.000], ["M9", 102.160, 134.000], ["M9", 94.160, 122.000], ["M9", 94.160, 126.000], ["M9", 94.160, 130.000], ["M9", 94.160, 134.000], ["M9", 86.160, 122.000], ["M9", 86.160, 126.000], ["M9", 86.160, 130.000], ["M9", 86.160, 134.000], ["M9", 102.160, 162.000], ["M9", 102.160, 166.000], ["M9", 102.160, 170.000], ["M9", 102.160, 174.000], ["M9", 94.160, 162.000], ["M9", 94.160, 166.000], ["M9", 94.160, 170.000], ["M9", 94.160, 174.000], ["M9", 86.160, 162.000], ["M9", 86.160, 166.000], ["M9", 86.160, 170.000], ["M9", 86.160, 174.000], ["M9", 102.160, 202.000], ["M9", 102.160, 206.000], ["M9", 102.160, 210.000], ["M9", 102.160, 214.000], ["M9", 94.160, 202.000], ["M9", 94.160, 206.000], ["M9", 94.160, 210.000], ["M9", 94.160, 214.000], ["M9", 86.160, 202.000], ["M9", 86.160, 206.000], ["M9", 86.160, 210.000], ["M9", 86.160, 214.000], ["M9", 142.160, 6.000], ["M9", 142.160, 10.000], ["M9", 142.160, 14.000], ["M9", 134.160, 6.000], ["M9", 134.160, 10.000], ["M9", 134.160, 14.000], ["M9", 126.160, 6.000], ["M9", 126.160, 10.000], ["M9", 126.160, 14.000], ["M9", 142.160, 42.000], ["M9", 142.160, 46.000], ["M9", 142.160, 50.000], ["M9", 142.160, 54.000], ["M9", 134.160, 42.000], ["M9", 134.160, 46.000], ["M9", 134.160, 50.000], ["M9", 134.160, 54.000], ["M9", 126.160, 42.000], ["M9", 126.160, 46.000], ["M9", 126.160, 50.000], ["M9", 126.160, 54.000], ["M9", 142.160, 82.000], ["M9", 142.160, 86.000], ["M9", 142.160, 90.000], ["M9", 142.160, 94.000], ["M9", 134.160, 82.000], ["M9", 134.160, 86.000], ["M9", 134.160, 90.000], ["M9", 134.160, 94.000], ["M9", 126.160, 82.000], ["M9", 126.160, 86.000], ["M9", 126.160, 90.000], ["M9", 126.160, 94.000], ["M9", 142.160, 122.000], ["M9", 142.160, 126.000], ["M9", 142.160, 130.000], ["M9", 142.160, 134.000], ["M9", 134.160, 122.000], ["M9", 134.160, 126.000], ["M9", 134.160, 130.000], ["M9", 134.160, 134.000], ["M9", 126.160, 122.000], ["M9", 126.160, 126.000], ["M9", 126.160, 130.000], ["M9", 126.160, 134.000], ["M9", 142.160, 162.000], ["M9", 142.160, 166.000], ["M9", 142.160, 170.000], ["M9", 142.160, 174.000], ["M9", 134.160, 162.000], ["M9", 134.160, 166.000], ["M9", 134.160, 170.000], ["M9", 134.160, 174.000], ["M9", 126.160, 162.000], ["M9", 126.160, 166.000], ["M9", 126.160, 170.000], ["M9", 126.160, 174.000], ["M9", 142.160, 202.000], ["M9", 142.160, 206.000], ["M9", 142.160, 210.000], ["M9", 142.160, 214.000], ["M9", 134.160, 202.000], ["M9", 134.160, 206.000], ["M9", 134.160, 210.000], ["M9", 134.160, 214.000], ["M9", 126.160, 202.000], ["M9", 126.160, 206.000], ["M9", 126.160, 210.000], ["M9", 126.160, 214.000], ["M9", 182.160, 6.000], ["M9", 182.160, 10.000], ["M9", 182.160, 14.000], ["M9", 174.160, 6.000], ["M9", 174.160, 10.000], ["M9", 174.160, 14.000], ["M9", 166.160, 6.000], ["M9", 166.160, 10.000], ["M9", 166.160, 14.000], ["M9", 182.160, 42.000], ["M9", 182.160, 46.000], ["M9", 182.160, 50.000], ["M9", 182.160, 54.000], ["M9", 174.160, 42.000], ["M9", 174.160, 46.000], ["M9", 174.160, 50.000], ["M9", 174.160, 54.000], ["M9", 166.160, 42.000], ["M9", 166.160, 46.000], ["M9", 166.160, 50.000], ["M9", 166.160, 54.000], ["M9", 182.160, 82.000], ["M9", 182.160, 86.000], ["M9", 182.160, 90.000], ["M9", 182.160, 94.000], ["M9", 174.160, 82.000], ["M9", 174.160, 86.000], ["M9", 174.160, 90.000], ["M9", 174.160, 94.000], ["M9", 166.160, 82.000], ["M9", 166.160, 86.000], ["M9", 166.160, 90.000], ["M9", 166.160, 94.000], ["M9", 182.160, 122.000], ["M9", 182.160, 126.000], ["M9", 182.160, 130.000], ["M9", 182.160, 134.000], ["M9", 174.160, 122.000], ["M9", 174.160, 126.000], ["M9", 174.160, 130.000], ["M9", 174.160, 134.000], ["M9", 166.160, 122.000], ["M9", 166.160, 126.000], ["M9", 166.160, 130.000], ["M9", 166.160, 134.000], ["M9", 182.160, 162.000], ["M9", 182.160, 166.000], ["M9", 182.160, 170.000], ["M9", 182.160, 174.000], ["M9", 174.160, 162.000], ["M9", 174.160, 166.000], ["M9", 174.160, 170.000], ["M9", 174.160, 174.000], ["M9", 166.160, 162.000], ["M9", 166.160, 166.000], ["M9", 166.160, 170.000], ["M9", 166.160, 174.000], ["M9", 182.160, 202.000], ["M9", 182.160, 206.000], ["M9", 182.160, 210.000], ["M9", 182.160, 214.000], ["M9", 174.160, 202.000], ["M9", 174.160, 206.000], ["M9", 174.160, 210.000], ["M9", 174.160, 214.000], ["M9", 166.160, 202.000], ["M9", 166.160, 206.000], ["M9", 166.160, 210.000], ["M9", 166.160, 214.000], ["M9", 222.160, 6.000], ["M9", 222.160, 10.000], ["M9", 222.160, 14.000], ["M9", 214.160, 6.000], ["M9", 214.160, 10.000], ["M9", 214.160, 14.000], ["M9", 206.160, 6.000], ["M9", 206.160, 10.000], ["M9", 206.160, 14.000], ["M9", 222.160, 42.000], ["M9", 222.160, 46.000], ["M9", 222.160, 50.000], ["M9", 222.160, 54.000], ["M9", 214.160, 42.000], ["M9", 214.160, 46.000], ["M9", 214.160, 50.000], ["M9", 214.160, 54.000], ["M9", 206.160, 42.000], ["M9", 206.160, 46.000], ["M9", 206.160, 50.000], ["M9", 206.160, 54.000], ["M9", 222.160, 82.000], ["M9", 222.160, 86.000], ["M9", 222.160, 90.000], ["M9", 222.160, 94.000], ["M9", 214.160, 82.000], ["M9", 214.160, 86.000], ["M9", 214.160, 90.000], ["M9", 214.160, 94.000], ["M9", 206.160, 82.000], ["M9", 206.160, 86.000], ["M9", 206.160, 90.000], ["M9", 206.160, 94.000], ["M9", 222.160, 122.000], ["M9", 222.160, 126.000], ["M9", 222.160, 130.000], ["M9", 222.160, 134.000], ["M9", 214.160, 122.000], ["M9", 214.160, 126.000], ["M9", 214.160, 130.000], ["M9", 214.160, 134.000], ["M9", 206.160, 122.000], ["M9", 206.160, 126.000], ["M9", 206.160, 130.000], ["M9", 206.160, 134.000], ["M9", 222.160, 162.000], ["M9", 222.160, 166.000], ["M9", 222.160, 170.000], ["M9", 222.160, 174.000], ["M9", 214.160, 162.000], ["M9", 214.160, 166.000], ["M9", 214.160, 170.000], ["M9", 214.160, 174.000], ["M9", 206.160, 162.000], ["M9", 206.160, 166.000], ["M9", 206.160, 170.000], ["M9", 206.160, 174.000], ["M9", 222.160, 202.000], ["M9", 222.160, 206.000], ["M9", 222.160, 210.000], ["M9", 222.160, 214.000], ["M9", 214.160, 202.000], ["M9", 214.160, 206.000], ["M9", 214.160, 210.000], ["M9", 214.160, 214.000], ["M9", 206.160, 202.000], ["M9", 206.160, 206.000], ["M9", 206.160, 210.000], ["M9", 206.160, 214.000], ["M9", 262.160, 6.000], ["M9", 262.160, 10.000], ["M9", 262.160, 14.000], ["M9", 254.160, 6.000], ["M9", 254.160, 10.000], ["M9", 254.160, 14.000], ["M9", 246.160, 6.000], ["M9", 246.160, 10.000], ["M9", 246.160, 14.000], ["M9", 262.160, 42.000], ["M9", 262.160, 46.000], ["M9", 262.160, 50.000], ["M9", 262.160, 54.000], ["M9", 254.160, 42.000], ["M9", 254.160, 46.000], ["M9", 254.160, 50.000], ["M9", 254.160, 54.000], ["M9", 246.160, 42.000], ["M9", 246.160, 46.000], ["M9", 246.160, 50.000], ["M9", 246.160, 54.000], ["M9", 262.160, 82.000], ["M9", 262.160, 86.000], ["M9", 262.160, 90.000], ["M9", 262.160, 94.000], ["M9", 254.160, 82.000], ["M9", 254.160, 86.000], ["M9", 254.160, 90.000], ["M9", 254.160, 94.000], ["M9", 246.160, 82.000], ["M9", 246.160, 86.000], ["M9", 246.160, 90.000], ["M9", 246.160, 94.000], ["M9", 262.160, 122.000], ["M9", 262.160, 126.000], ["M9", 262.160, 130.000], ["M9", 262.160, 134.000], ["M9", 254.160, 122.000], ["M9", 254.160, 126.000], ["M9", 254.160, 130.000], ["M9", 254.160, 134.000], ["M9", 246.160, 122.000], ["M9", 246.160, 126.000], ["M9", 246.160, 130.000], ["M9", 246.160, 134.000], ["M9", 262.160, 162.000], ["M9", 262.160, 166.000], ["M9", 262.160, 170.000], ["M9", 262.160, 174.000], ["M9", 254.160, 162.000], ["M9", 254.160, 166.000], ["M9", 254.160, 170.000], ["M9", 254.160, 174.000], ["M9", 246.160, 162.000], ["M9", 246.160, 166.000], ["M9", 246.160, 170.000], ["M9", 246.160, 174.000], ["M9", 262.160, 202.000], ["M9", 262.160, 206.000], ["M9", 262.160, 210.000], ["M9", 262.160, 214.000], ["M9", 254.160, 202.000], ["M9", 254.160, 206.000], ["M9", 254.160, 210.000], ["M9", 254.160, 214.000], ["M9", 246.160, 202.000], ["M9", 246.160, 206.000], ["M9", 246.160, 210.000], ["M9", 246.160, 214.000], ["M9", 302.160, 6.000], ["M9", 302.160, 10.000], ["M9", 302.160, 14.000], ["M9", 294.160, 6.000], ["M9", 294.160, 10.000], ["M9", 294.160, 14.000], ["M9", 286.160, 6.000], ["M9", 286.160, 10.000], ["M9", 286.160, 14.000], ["M9", 302.160, 42.000], ["M9", 302.160, 46.000], ["M9", 302.160, 50.000], ["M9", 302.160, 54.000], ["M9", 294.160, 42.000], ["M9", 294.160, 46.000], ["M9", 294.160, 50.000], ["M9", 294.160, 54.000], ["M9", 286.160, 42.000], ["M9", 286.160, 46.000], ["M9", 286.160, 50.000], ["M9", 286.160, 54.000], ["M9", 302.160, 82.000], ["M9", 302.160, 86.000], ["M9", 302.160, 90.000], ["M9", 302.160, 94.000], ["M9", 294.160, 82.000], ["M9", 294.160, 86.000], ["M9", 294.160, 90.000], ["M9", 294.160, 94.000], ["M9", 286.160, 82.000], ["M9", 286.160, 86.000], ["M9", 286.160, 90.000], ["M9", 286.160, 94.000], ["M9", 302.160, 122.000], ["M9", 302.160, 126.000], ["M9", 302.160, 130.000], ["M9", 302.160, 134.000], ["M9", 294.160, 122.000], ["M9", 294.160, 126.000], ["M9", 294.160, 130.000], ["M9", 294.160, 134.000], ["M9", 286.160, 122.000], ["M9", 286.160, 126.000], ["M9", 286.160, 130.000], ["M9", 286.160, 134.000], ["M9", 302.160, 162.000], ["M9", 302.160, 166.000], ["M9", 302.160, 170.000], ["M9", 302.160, 174.000], ["M9", 294.160, 162.000], ["M9", 294.160, 166.000], ["M9", 294.160, 170.000], ["M9", 294.160, 174.000], ["M9", 286.160, 162.000], ["M9", 286.160, 166.000], ["M9", 286.160, 170.000], ["M9", 286.160, 174.000], ["M9", 326.160, 6.000], ["M9", 326.160, 10.000], ["M9", 326.160, 14.000], ["M9", 334.160, 6.000], ["M9", 334.160, 10.000], ["M9", 334.160, 14.000], ["M9", 326.160, 42.000], ["M9", 326.160, 46.000], ["M9", 326.160, 50.000], ["M9", 326.160, 54.000], ["M9", 334.160, 42.000], ["M9", 334.160, 46.000], ["M9", 334.160, 50.000], ["M9", 334.160, 54.000], ["M9", 326.160, 82.000], ["M9", 326.160, 86.000], ["M9", 326.160, 90.000], ["M9", 326.160, 94.000], ["M9", 334.160, 82.000], ["M9", 334.160, 86.000], ["M9", 334.160, 90.000], ["M9", 334.160, 94.000], ["M9", 326.160, 122.000], ["M9", 326.160, 126.000], ["M9", 326.160, 130.000], ["M9", 326.160, 134.000], ["M9", 334.160, 122.000], ["M9", 334.160, 126.000], ["M9", 334.160, 130.000], ["M9", 334.160, 134.000], ["M9", 326.160, 162.000], ["M9", 326.160, 166.000], ["M9", 326.160, 170.000], ["M9", 326.160, 174.000], ["M9", 334.160, 162.000], ["M9", 334.160, 166.000], ["M9", 334.160, 170.000], ["M9", 334.160, 174.000], ["M9", 294.160, 198.624], ["M9", 294.160, 202.624], ["M9", 294.160, 206.624], ["M9", 294.160, 210.624], ["M9", 286.160, 198.624], ["M9", 286.160, 202.624], ["M9", 286.160, 206.624], ["M9", 286.160, 210.624], ["M9", 278.160, 198.624], ["M9", 278.160, 202.624], ["M9", 278.160, 206.624], ["M9", 278.160, 210.624], ["M9", 310.160, 168.624], ["M9", 310.160, 172.624], ["M9", 310.160, 176.624], ["M9", 310.160, 180.624], ["M9", 318.160, 168.624], ["M9", 318.160, 172.624], ["M9", 318.160, 176.624], ["M9", 318.160, 180.624], ["M9", 326.160, 168.624], ["M9", 326.160, 172.624], ["M9", 326.160, 176.624], ["M9", 326.160, 180.624]]
sources.VSS = [["M9", 42.160, 22.000], ["M9", 42.160, 26.000], ["M9", 42.160, 30.000], ["M9", 42.160, 34.000], ["M9", 34.160, 22.000], ["M9", 34.160, 26.000], ["M9", 34.160, 30.000], ["M9", 34.160, 34.000], ["M9", 26.160, 22.000], ["M9", 26.160, 26.000], ["M9", 26.160, 30.000], ["M9", 26.160, 34.000], ["M9", 42.160, 62.000], ["M9", 42.160, 66.000], ["M9", 42.160, 70.000], ["M9", 42.160, 74.000], ["M9", 34.160, 62.000], ["M9", 34.160, 66.000], ["M9", 34.160, 70.000], ["M9", 34.160, 74.000], ["M9", 26.160, 62.000], ["M9", 26.160, 66.000], ["M9", 26.160, 70.000], ["M9", 26.160, 74.000], ["M9", 42.160, 102.000], ["M9", 42.160, 106.000], ["M9", 42.160, 110.000], ["M9", 42.160, 114.000], ["M9", 34.160, 102.000], ["M9", 34.160, 106.000], ["M9", 34.160, 110.000], ["M9", 34.160, 114.000], ["M9", 26.160, 102.000], ["M9", 26.160, 106.000], ["M9", 26.160, 110.000], ["M9", 26.160, 114.000], ["M9", 42.160, 142.000], ["M9", 42.160, 146.000], ["M9", 42.160, 150.000], ["M9", 42.160, 154.000], ["M9", 34.160, 142.000], ["M9", 34.160, 146.000], ["M9", 34.160, 150.000], ["M9", 34.160, 154.000], ["M9", 26.160, 142.000], ["M9", 26.160, 146.000], ["M9", 26.160, 150.000], ["M9", 26.160, 154.000], ["M9", 42.160, 182.000], ["M9", 42.160, 186.000], ["M9", 42.160, 190.000], ["M9", 42.160, 194.000], ["M9", 34.160, 182.000], ["M9", 34.160, 186.000], ["M9", 34.160, 190.000], ["M9", 34.160, 194.000], ["M9", 26.160, 182.000], ["M9", 26.160, 186.000], ["M9", 26.160, 190.000], ["M9", 26.160, 194.000], ["M9", 82.160, 22.000], ["M9", 82.160, 26.000], ["M9", 82.160, 30.000], ["M9", 82.160, 34.000], ["M9", 74.160, 22.000], ["M9", 74.160, 26.000], ["M9", 74.160, 30.000], ["M9", 74.160, 34.000], ["M9", 66.160, 22.000], ["M9", 66.160, 26.000], ["M9", 66.160, 30.000], ["M9", 66.160, 34.000], ["M9", 82.160, 62.000], ["M9", 82.160, 66.000], ["M9", 82.160, 70.000], ["M9", 82.160, 74.000], ["M9", 74.160, 62.000], ["M9", 74.160, 66.000], ["M9", 74.160, 70.000], ["M9", 74.160, 74.000], ["M9", 66.160, 62.000], ["M9", 66.160, 66.000], ["M9", 66.160, 70.000], ["M9", 66.160, 74.000], ["M9", 82.160, 102.000], ["M9", 82.160, 106.000], ["M9", 82.160, 110.000], ["M9", 82.160, 114.000], ["M9", 74.160, 102.000], ["M9", 74.160, 106.000], ["M9", 74.160, 110.000], ["M9", 74.160, 114.000], ["M9", 66.160, 102.000], ["M9", 66.160, 106.000], ["M9", 66.160, 110.000], ["M9", 66.160, 114.000], ["M9", 82.160, 142.000], ["M9", 82.160, 146.000], ["M9", 82.160, 150.000], ["M9", 82.160, 154.000], ["M9", 74.160, 142.000], ["M9", 74.160, 146.000], ["M9", 74.160, 150.000], ["M9", 74.160, 154.000], ["M9", 66.160, 142.000], ["M9", 66.160, 146.000], ["M9", 66.160, 150.000], ["M9", 66.160, 154.000], ["M9", 82.160, 182.000], ["M9", 82.160, 186.000], ["M9", 82.160, 190.000], ["M9", 82.160, 194.000], ["M9", 74.160, 182.000], ["M9", 74.160, 186.000], ["M9", 74.160, 190.000], ["M9", 74.160, 194.000], ["M9", 66.160, 182.000], ["M9", 66.160, 186.000], ["M9", 66.160, 190.000], ["M9", 66.160, 194.000], ["M9", 122.160, 22.000], ["M9", 122.160, 26.000], ["M9", 122.160, 30.000], ["M9", 122.160, 34.000], ["M9", 114.160, 22.000], ["M9", 114.160, 26.000], ["M9", 114.160, 30.000], ["M9", 114.160, 34.000], ["M9", 106.160, 22.000], ["M9", 106.160, 26.000], ["M9", 106.160, 30.000], ["M9", 106.160, 34.000], ["M9", 122.160, 62.000], ["M9", 122.160, 66.000], ["M9", 122.160, 70.000], ["M9", 122.160, 74.000], ["M9", 114.160, 62.000], ["M9", 114.160, 66.000], ["M9", 114.160, 70.000], ["M9", 114.160, 74.000], ["M9", 106.160, 62.000], ["M9", 106.160, 66.000], ["M9", 106.160, 70.000], ["M9", 106.160, 74.000], ["M9", 122.160, 102.000], ["M9", 122.160, 106.000], ["M9", 122.160, 110.000], ["M9", 122.160, 114.000], ["M9", 114.160, 102.000], ["M9", 114.160, 106.000], ["M9", 114.160, 110.000], ["M9", 114.160, 114.000], ["M9", 106.160, 102.000], ["M9", 106.160, 106.000], ["M9", 106.160, 110.000], ["M9", 106.160, 114.000], ["M9", 122.160, 142.000], ["M9", 122.160, 146.000], ["M9", 122.160, 150.000], ["M9", 122.160, 154.000], ["M9", 114.160, 142.000], ["M9", 114.160, 146.000], ["M9", 114.160, 150.000], ["M9", 114.160, 154.000], ["M9", 106.160, 142.000], ["M9", 106.160, 146.000], ["M9", 106.160, 150.000], ["M9", 106.160, 154.000], ["M9", 122.160, 182.000], ["M9", 122.160, 186.000], ["M9", 122.160, 190.000], ["M9", 122.160, 194.000], ["M9", 114.160, 182.000], ["M9", 114.160, 186.000], ["M9", 114.160, 190.000], ["M9", 114.160, 194.000], ["M9", 106.160, 182.000], ["M9", 106.160, 186.000], ["M9", 106.160, 190.000], ["M9", 106.160, 194.000], ["M9", 162.160, 22.000], ["M9", 162.160, 26.000], ["M9", 162.160, 30.000], ["M9", 162.160, 34.000], ["M9", 154.160, 22.000], ["M9", 154.160, 26.000], ["M9", 154.160, 30.000], ["M9", 154.160, 34.000], ["M9", 146.160, 22.000], ["M9", 146.160, 26.000], ["M9", 146.160, 30.000], ["M9", 146.160, 34.000], ["M9", 162.160, 62.000], ["M9", 162.160, 66.000], ["M9", 162.160, 70.000], ["M9", 162.160, 74.000], ["M9", 154.160, 62.000], ["M9", 154.160, 66.000], ["M9", 154.160, 70.000], ["M9", 154.160, 74.000], ["M9", 146.160, 62.000], ["M9", 146.160, 66.000], ["M9", 146.160, 70.000], ["M9", 146.160, 74.000], ["M9", 162.160, 102.000], ["M9", 162.160, 106.000], ["M9", 162.160, 110.000], ["M9", 162.160, 114.000], ["M9", 154.160, 102.000], ["M9", 154.160, 106.000], ["M9", 154.160, 110.000], ["M9", 154.160, 114.000], ["M9", 146.160, 102.000], ["M9", 146.160, 106.000], ["M9", 146.160, 110.000], ["M9", 146.160, 114.000], ["M9", 162.160, 142.000], ["M9", 162.160, 146.000], ["M9", 162.160, 150.000], ["M9", 162.160, 154.000], ["M9", 154.160, 142.000], ["M9", 154.160, 146.000], ["M9", 154.160, 150.000], ["M9", 154.160, 154.000], ["M9", 146.160, 142.000], ["M9", 146.160, 146.000], ["M9", 146.160, 150.000], ["M9", 146.160, 154.000], ["M9", 162.160, 182.000], ["M9", 162.160, 186.000], ["M9", 162.160, 190.000], ["M9", 162.160, 194.000], ["M9", 154.160, 182.000], ["M9", 154.160, 186.000], ["M9", 154.160, 190.000], ["M9", 154.160, 194.000], ["M9", 146.160, 182.000], ["M9", 146.160, 186.000], ["M9", 146.160, 190.000], ["M9", 146.160, 194.000], ["M9", 202.160, 22.000], ["M9", 202.160, 26.000], ["M9", 202.160, 30.000], ["M9", 202.160, 34.000], ["M9", 194.160, 22.000], ["M9", 194.160, 26.000], ["M9", 194.160, 30.000], ["M9", 194.160, 34.000], ["M9", 186.160, 22.000], ["M9", 186.160, 26.000], ["M9", 186.160, 30.000], ["M9", 186.160, 34.000], ["M9", 202.160, 62.000], ["M9", 202.160, 66.000], ["M9", 202.160, 70.000], ["M9", 202.160, 74.000], ["M9", 194.160, 62.000], ["M9", 194.160, 66.000], ["M9", 194.160, 70.000], ["M9", 194.160, 74.000], ["M9", 186.160, 62.000], ["M9", 186.160, 66.000], ["M9", 186.160, 70.000], ["M9", 186.160, 74.000], ["M9", 202.160, 102.000], ["M9", 202.160, 106.000], ["M9", 202.160, 110.000], ["M9", 202.160, 114.000], ["M9", 194.160, 102.000], ["M9", 194.160, 106.000], ["M9", 194.160, 110.000], ["M9", 194.160, 114.000], ["M9", 186.160, 102.000], ["M9", 186.160, 106.000], ["M9", 186.160, 110.000], ["M9", 186.160, 114.000], ["M9", 202.160, 142.000], ["M9", 202.160, 146.000], ["M9", 202.160, 150.000], ["M9", 202.160, 154.000], ["M9", 194.160, 142.000], ["M9", 194.160, 146.000], ["M9", 194.160, 150.000], ["M9", 194.160, 154.000], ["M9", 186.160, 142.000], ["M9", 186.160, 146.000], ["M9", 186.160, 150.000], ["M9", 186.160, 154.000], ["M9", 202.160, 182.000], ["M9", 202.160, 186.000], ["M9", 202.160, 190.000], ["M9", 202.160, 194.000], ["M9", 194.160, 182.000], ["M9", 194.160, 186.000], ["M9", 194.160, 190.000], ["M9", 194.160, 194.000], ["M9", 186.160, 182.000], ["M9", 186.160, 186.000], ["M9", 186.160, 190.000], ["M9", 186.160, 194.000], ["M9", 242.160, 22.000], ["M9", 242.160, 26.000], ["M9", 242.160, 30.000], ["M9", 242.160, 34.000], ["M9", 234.160, 22.000], ["M9", 234.160, 26.000], ["M9", 234.160, 30.000], ["M9", 234.160, 34.000], ["M9", 226.160, 22.000], ["M9", 226.160, 26.000], ["M9", 226.160, 30.000], ["M9", 226.160, 34.000], ["M9", 242.160, 62.000], ["M9", 242.160, 66.000], ["M9", 242.160, 70.000], ["M9", 242.160, 74.000], ["M9", 234.160, 62.000], ["M9", 234.160, 66.000], ["M9", 234.160, 70.000], ["M9", 234.160, 74.000], ["M9", 226.160, 62.000], ["M9", 226.160, 66.000], ["M9", 226.160, 70.000], ["M9", 226.160, 74.000], ["M9", 242.160, 102.000], ["M9", 242.160, 106.000], ["M9", 242.160, 110.000], ["M9", 242.160, 114.000], ["M9", 234.160, 102.000], ["M9", 234.160, 106.000], ["M9", 234.160, 110.000], ["M9", 234.160, 114.000], ["M9", 226.160, 102.000], ["M9", 226.160, 106.000], ["M9", 226.160, 110.000], ["M9", 226.160, 114.000], ["M9", 242.160, 142.000], ["M9", 242.160, 146.000], ["M9", 242.160, 150.000], ["M9", 242.160, 154.000], ["M9", 234.160, 142.000], ["M9", 234.160, 146.000], ["M9", 234.160, 150.000], ["M9", 234.160, 154.000], ["M9", 226.160, 142.000], ["M9", 226.160, 146.000], ["M9", 226.160, 150.000], ["M9", 226.160, 154.000], ["M9", 242.160, 182.000], ["M9", 242.160, 186.000], ["M9", 242.160, 190.000], ["M9", 242.160, 194.000], ["M9", 234.160, 182.000], ["M9", 234.160, 186.000], ["M9", 234.160, 190.000], ["M9", 234.160, 194.000], ["M9", 226.160, 182.000], ["M9", 226.160, 186.000], ["M9", 226.160, 190.000], ["M9", 226.160, 194.000], ["M9", 282.160, 22.000], ["M9", 282.160, 26.000], ["M9", 282.160, 30.000], ["M9", 282.160, 34.000], ["M9", 274.160, 22.000], ["M9", 274.160, 26.000], ["M9", 274.160, 30.000], ["M9", 274.160, 34.000], ["M9", 266.160, 22.000], ["M9", 266.160, 26.000], ["M9", 266.160, 30.000], ["M9", 266.160, 34.000], ["M9", 282.160, 62.000], ["M9", 282.160, 66.000], ["M9", 282.160, 70.000], ["M9", 282.160, 74.000], ["M9", 274.160, 62.000], ["M9", 274.160, 66.000], ["M9", 274.160, 70.000], ["M9", 274.160, 74.000], ["M9", 266.160, 62.000], ["M9", 266.160, 66.000], ["M9", 266.160, 70.000], ["M9", 266.160, 74.000], ["M9", 282.160, 102.000], ["M9", 282.160, 106.000], ["M9", 282.160, 110.000], ["M9", 282.160, 114.000], ["M9", 274.160, 102.000], ["M9", 274.160, 106.000], ["M9", 274.160, 110.000], ["M9", 274.160, 114.000], ["M9", 266.160, 102.000], ["M9", 266.160, 106.000], ["M9", 266.160, 110.000], ["M9", 266.160, 114.000], ["M9", 282.160, 142.000], ["M9", 282.160, 146.000], ["M9", 282.160, 150.000], ["M9", 282.160, 154.000], ["M9", 274.160, 142.000], ["M9", 274.160, 146.000], ["M9", 274.160, 150.000], ["M9", 274.160, 154.000], ["M9", 266.160, 142.000], ["M9", 266.160, 146.000], ["M9", 266.160, 150.000], ["M9", 266.160, 154.000], ["M9", 282.160, 182.000], ["M9", 282.160, 186.000], ["M9", 282.160, 190.000], ["M9", 282.160, 194.000], ["M9", 274.160, 182.000], ["M9", 274.160, 186.000], ["M9", 274.160, 190.000], ["M9", 274.160, 194.000], ["M9", 266.160, 182.000], ["M9", 266.160, 186.000], ["M9", 266.160, 190.000], ["M9", 266.160, 194.000], ["M9", 322.160, 22.000], ["M9", 322.160, 26.000], ["M9", 322.160, 30.000], ["M9", 322.160, 34.000], ["M9", 314.160, 22.000], ["M9", 314.160, 26.000], ["M9", 314.160, 30.000], ["M9", 314.160, 34.000], ["M9", 306.160, 22.000], ["M9", 306.160, 26.000], ["M9", 306.160, 30.000], ["M9", 306.160, 34.000], ["M9", 322.160, 62.000], ["M9", 322.160, 66.000], ["M9", 322.160, 70.000], ["M9", 322.160, 74.000], ["M9", 314.160, 62.000], ["M9", 314.160, 66.000], ["M9", 314.160, 70.000], ["M9", 314.160, 74.000], ["M9", 306.160, 62.000], ["M9", 306.160, 66.000], ["M9", 306.160, 70.000], ["M9", 306.160, 74.000], ["M9", 322.160, 102.000], ["M9", 322.160, 106.000], ["M9", 322.160, 110.000], ["M9", 322.160, 114.000], ["M9", 314.160, 102.000], ["M9", 314.160, 106.000], ["M9", 314.160, 110.000], ["M9", 314.160, 114.000], ["M9", 306.160, 102.000], ["M9", 306.160, 106.000], ["M9", 306.160, 110.000], ["M9", 306.160, 114.000], ["M9", 322.160, 142.000], ["M9", 322.160, 146.000], ["M9", 322.160, 150.000], ["M9", 322.160, 154.000], ["M9", 314.160, 142.000], ["M9", 314.160, 146.000], ["M9", 314.160, 150.000], ["M9", 314.160, 154.000], ["M9", 306.160, 142.000], ["M9", 306.160, 146.000], ["M9", 306.160, 150.000], ["M9", 306.160, 154.000], ["M9", 42.160, 214.960], ["M9", 42.160, 218.960], ["M9", 42.160, 222.960], ["M9", 34.160, 214.960], ["M9", 34.160, 218.960], ["M9", 34.160, 222.960], ["M9", 26.160, 214.960], ["M9", 26.160, 218.960], ["M9", 26.160, 222.960], ["M9", 82.160, 214.960], ["M9", 82.160, 218.960], ["M9", 82.160, 222.960], ["M9", 74.160, 214.960], ["M9", 74.160, 218.960], ["M9", 74.160, 222.960], ["M9", 66.160, 214.960], ["M9", 66.160, 218.960], ["M9", 66.160, 222.960], ["M9", 122.160, 214.960], ["M9", 122.160, 218.960], ["M9", 122.160, 222.960], ["M9", 114.160, 214.960], ["M9", 114.160, 218.960], ["M9", 114.160, 222.960], ["M9", 106.160, 214.960], ["M9", 106.160, 218.960], ["M9", 106.160, 222.960], ["M9", 162.160, 214.960], ["M9", 162.160, 218.960], ["M9", 162.160, 222.960], ["M9", 154.160, 214.960], ["M9", 154.160, 218.960], ["M9", 154.160, 222.960], ["M9", 146.160, 214.960], ["M9", 146.160, 218.960], ["M9", 146.160, 222.960], ["M9", 202.160, 214.960], ["M9", 202.160, 218.960], ["M9", 202.160, 222.960], ["M9", 194.160, 214.960], ["M9", 194.160, 218.960], ["M9", 194.160, 222.960], ["M9", 186.160, 214.960], ["M9", 186.160, 218.960], ["M9", 186.160, 222.960], ["M9", 242.160, 214.960], ["M9", 242.160, 218.960], ["M9", 242.160, 222.960], ["M9", 234.160, 214.960], ["M9", 234.160, 218.960], ["M9", 234.160, 222.960], ["M9", 226.160, 214.960], ["M9", 226.160, 218.960], ["M9", 226.160, 222.960], ["M9", 282.160, 214.960], ["M9", 282.160, 218.960], ["M9", 282.160, 222.960], ["M9", 274.160, 214.960], ["M9", 274.160, 218.960], ["M9", 274.160, 222.960], ["M9", 266.160, 214.960], ["M9", 266.160, 218.960], ["M9", 266.160, 222.960]]
sources.VDDA = [["M9", 310.160, 198.624], ["M9", 310.160, 202.624], ["M9", 310.160, 206.624], ["M9", 310.160, 210.624], ["M9", 318.160, 198.624], ["M9", 318.160, 202.624], ["M9", 318.160, 206.624], ["M9", 318.160, 210.624], ["M9", 326.160, 198.624], ["M9", 326.160, 202.624], ["M9", 326.160, 206.624], ["M9", 326.160, 210.624]]
