# Bump feed points of gridder_top for the drop analysis, written by flow/pdn.tcl
[power]
sources.VDD = [["M9", 26.160, 6.000], ["M9", 26.160, 10.000], ["M9", 26.160, 14.000], ["M9", 26.160, 42.000], ["M9", 26.160, 46.000], ["M9", 26.160, 50.000], ["M9", 26.160, 54.000], ["M9", 26.160, 82.000], ["M9", 26.160, 86.000], ["M9", 26.160, 90.000], ["M9", 26.160, 94.000], ["M9", 26.160, 122.000], ["M9", 26.160, 126.000], ["M9", 26.160, 130.000], ["M9", 26.160, 134.000], ["M9", 26.160, 162.000], ["M9", 26.160, 166.000], ["M9", 26.160, 170.000], ["M9", 26.160, 174.000], ["M9", 26.160, 202.000], ["M9", 26.160, 206.000], ["M9", 26.160, 210.000], ["M9", 26.160, 214.000], ["M9", 66.160, 6.000], ["M9", 66.160, 10.000], ["M9", 66.160, 14.000], ["M9", 66.160, 42.000], ["M9", 66.160, 46.000], ["M9", 66.160, 50.000], ["M9", 66.160, 54.000], ["M9", 66.160, 82.000], ["M9", 66.160, 86.000], ["M9", 66.160, 90.000], ["M9", 66.160, 94.000], ["M9", 66.160, 122.000], ["M9", 66.160, 126.000], ["M9", 66.160, 130.000], ["M9", 66.160, 134.000], ["M9", 66.160, 162.000], ["M9", 66.160, 166.000], ["M9", 66.160, 170.000], ["M9", 66.160, 174.000], ["M9", 66.160, 202.000], ["M9", 66.160, 206.000], ["M9", 66.160, 210.000], ["M9", 66.160, 214.000], ["M9", 106.160, 6.000], ["M9", 106.160, 10.000], ["M9", 106.160, 14.000], ["M9", 106.160, 42.000], ["M9", 106.160, 46.000], ["M9", 106.160, 50.000], ["M9", 106.160, 54.000], ["M9", 106.160, 82.000], ["M9", 106.160, 86.000], ["M9", 106.160, 90.000], ["M9", 106.160, 94.000], ["M9", 106.160, 122.000], ["M9", 106.160, 126.000], ["M9", 106.160, 130.000], ["M9", 106.160, 134.000], ["M9", 106.160, 162.000], ["M9", 106.160, 166.000], ["M9", 106.160, 170.000], ["M9", 106.160, 174.000], ["M9", 106.160, 202.000], ["M9", 106.160, 206.000], ["M9", 106.160, 210.000], ["M9", 106.160, 214.000], ["M9", 146.160, 6.000], ["M9", 146.160, 10.000], ["M9", 146.160, 14.000], ["M9", 146.160, 42.000], ["M9", 146.160, 46.000], ["M9", 146.160, 50.000], ["M9", 146.160, 54.000], ["M9", 146.160, 82.000], ["M9", 146.160, 86.000], ["M9", 146.160, 90.000], ["M9", 146.160, 94.000], ["M9", 146.160, 122.000], ["M9", 146.160, 126.000], ["M9", 146.160, 130.000], ["M9", 146.160, 134.000], ["M9", 146.160, 162.000], ["M9", 146.160, 166.000], ["M9", 146.160, 170.000], ["M9", 146.160, 174.000], ["M9", 146.160, 202.000], ["M9", 146.160, 206.000], ["M9", 146.160, 210.000], ["M9", 146.160, 214.000], ["M9", 186.160, 6.000], ["M9", 186.160, 10.000], ["M9", 186.160, 14.000], ["M9", 186.160, 42.000], ["M9", 186.160, 46.000], ["M9", 186.160, 50.000], ["M9", 186.160, 54.000], ["M9", 186.160, 82.000], ["M9", 186.160, 86.000], ["M9", 186.160, 90.000], ["M9", 186.160, 94.000], ["M9", 186.160, 122.000], ["M9", 186.160, 126.000], ["M9", 186.160, 130.000], ["M9", 186.160, 134.000], ["M9", 186.160, 162.000], ["M9", 186.160, 166.000], ["M9", 186.160, 170.000], ["M9", 186.160, 174.000], ["M9", 186.160, 202.000], ["M9", 186.160, 206.000], ["M9", 186.160, 210.000], ["M9", 186.160, 214.000], ["M9", 226.160, 6.000], ["M9", 226.160, 10.000], ["M9", 226.160, 14.000], ["M9", 226.160, 42.000], ["M9", 226.160, 46.000], ["M9", 226.160, 50.000], ["M9", 226.160, 54.000], ["M9", 226.160, 82.000], ["M9", 226.160, 86.000], ["M9", 226.160, 90.000], ["M9", 226.160, 94.000], ["M9", 226.160, 122.000], ["M9", 226.160, 126.000], ["M9", 226.160, 130.000], ["M9", 226.160, 134.000], ["M9", 226.160, 162.000], ["M9", 226.160, 166.000], ["M9", 226.160, 170.000], ["M9", 226.160, 174.000], ["M9", 226.160, 202.000], ["M9", 226.160, 206.000], ["M9", 226.160, 210.000], ["M9", 226.160, 214.000], ["M9", 266.160, 6.000], ["M9", 266.160, 10.000], ["M9", 266.160, 14.000], ["M9", 266.160, 42.000], ["M9", 266.160, 46.000], ["M9", 266.160, 50.000], ["M9", 266.160, 54.000], ["M9", 266.160, 82.000], ["M9", 266.160, 86.000], ["M9", 266.160, 90.000], ["M9", 266.160, 94.000], ["M9", 266.160, 122.000], ["M9", 266.160, 126.000], ["M9", 266.160, 130.000], ["M9", 266.160, 134.000], ["M9", 266.160, 162.000], ["M9", 266.160, 166.000], ["M9", 266.160, 170.000], ["M9", 266.160, 174.000], ["M9", 266.160, 202.000], ["M9", 266.160, 206.000], ["M9", 266.160, 210.000], ["M9", 266.160, 214.000], ["M9", 306.160, 6.000], ["M9", 306.160, 10.000], ["M9", 306.160, 14.000], ["M9", 306.160, 42.000], ["M9", 306.160, 46.000], ["M9", 306.160, 50.000], ["M9", 306.160, 54.000], ["M9", 306.160, 82.000], ["M9", 306.160, 86.000], ["M9", 306.160, 90.000], ["M9", 306.160, 94.000], ["M9", 306.160, 122.000], ["M9", 306.160, 126.000], ["M9", 306.160, 130.000], ["M9", 306.160, 134.000], ["M9", 306.160, 162.000], ["M9", 306.160, 166.000], ["M9", 306.160, 170.000], ["M9", 306.160, 174.000], ["M9", 286.160, 198.624], ["M9", 286.160, 202.624], ["M9", 286.160, 206.624], ["M9", 286.160, 210.624], ["M9", 326.160, 168.624], ["M9", 326.160, 172.624], ["M9", 326.160, 176.624], ["M9", 326.160, 180.624]]
sources.VSS = [["M9", 36.160, 22.000], ["M9", 36.160, 26.000], ["M9", 36.160, 30.000], ["M9", 36.160, 34.000], ["M9", 36.160, 62.000], ["M9", 36.160, 66.000], ["M9", 36.160, 70.000], ["M9", 36.160, 74.000], ["M9", 36.160, 102.000], ["M9", 36.160, 106.000], ["M9", 36.160, 110.000], ["M9", 36.160, 114.000], ["M9", 36.160, 142.000], ["M9", 36.160, 146.000], ["M9", 36.160, 150.000], ["M9", 36.160, 154.000], ["M9", 36.160, 182.000], ["M9", 36.160, 186.000], ["M9", 36.160, 190.000], ["M9", 36.160, 194.000], ["M9", 76.160, 22.000], ["M9", 76.160, 26.000], ["M9", 76.160, 30.000], ["M9", 76.160, 34.000], ["M9", 76.160, 62.000], ["M9", 76.160, 66.000], ["M9", 76.160, 70.000], ["M9", 76.160, 74.000], ["M9", 76.160, 102.000], ["M9", 76.160, 106.000], ["M9", 76.160, 110.000], ["M9", 76.160, 114.000], ["M9", 76.160, 142.000], ["M9", 76.160, 146.000], ["M9", 76.160, 150.000], ["M9", 76.160, 154.000], ["M9", 76.160, 182.000], ["M9", 76.160, 186.000], ["M9", 76.160, 190.000], ["M9", 76.160, 194.000], ["M9", 116.160, 22.000], ["M9", 116.160, 26.000], ["M9", 116.160, 30.000], ["M9", 116.160, 34.000], ["M9", 116.160, 62.000], ["M9", 116.160, 66.000], ["M9", 116.160, 70.000], ["M9", 116.160, 74.000], ["M9", 116.160, 102.000], ["M9", 116.160, 106.000], ["M9", 116.160, 110.000], ["M9", 116.160, 114.000], ["M9", 116.160, 142.000], ["M9", 116.160, 146.000], ["M9", 116.160, 150.000], ["M9", 116.160, 154.000], ["M9", 116.160, 182.000], ["M9", 116.160, 186.000], ["M9", 116.160, 190.000], ["M9", 116.160, 194.000], ["M9", 156.160, 22.000], ["M9", 156.160, 26.000], ["M9", 156.160, 30.000], ["M9", 156.160, 34.000], ["M9", 156.160, 62.000], ["M9", 156.160, 66.000], ["M9", 156.160, 70.000], ["M9", 156.160, 74.000], ["M9", 156.160, 102.000], ["M9", 156.160, 106.000], ["M9", 156.160, 110.000], ["M9", 156.160, 114.000], ["M9", 156.160, 142.000], ["M9", 156.160, 146.000], ["M9", 156.160, 150.000], ["M9", 156.160, 154.000], ["M9", 156.160, 182.000], ["M9", 156.160, 186.000], ["M9", 156.160, 190.000], ["M9", 156.160, 194.000], ["M9", 196.160, 22.000], ["M9", 196.160, 26.000], ["M9", 196.160, 30.000], ["M9", 196.160, 34.000], ["M9", 196.160, 62.000], ["M9", 196.160, 66.000], ["M9", 196.160, 70.000], ["M9", 196.160, 74.000], ["M9", 196.160, 102.000], ["M9", 196.160, 106.000], ["M9", 196.160, 110.000], ["M9", 196.160, 114.000], ["M9", 196.160, 142.000], ["M9", 196.160, 146.000], ["M9", 196.160, 150.000], ["M9", 196.160, 154.000], ["M9", 196.160, 182.000], ["M9", 196.160, 186.000], ["M9", 196.160, 190.000], ["M9", 196.160, 194.000], ["M9", 236.160, 22.000], ["M9", 236.160, 26.000], ["M9", 236.160, 30.000], ["M9", 236.160, 34.000], ["M9", 236.160, 62.000], ["M9", 236.160, 66.000], ["M9", 236.160, 70.000], ["M9", 236.160, 74.000], ["M9", 236.160, 102.000], ["M9", 236.160, 106.000], ["M9", 236.160, 110.000], ["M9", 236.160, 114.000], ["M9", 236.160, 142.000], ["M9", 236.160, 146.000], ["M9", 236.160, 150.000], ["M9", 236.160, 154.000], ["M9", 236.160, 182.000], ["M9", 236.160, 186.000], ["M9", 236.160, 190.000], ["M9", 236.160, 194.000], ["M9", 276.160, 22.000], ["M9", 276.160, 26.000], ["M9", 276.160, 30.000], ["M9", 276.160, 34.000], ["M9", 276.160, 62.000], ["M9", 276.160, 66.000], ["M9", 276.160, 70.000], ["M9", 276.160, 74.000], ["M9", 276.160, 102.000], ["M9", 276.160, 106.000], ["M9", 276.160, 110.000], ["M9", 276.160, 114.000], ["M9", 276.160, 142.000], ["M9", 276.160, 146.000], ["M9", 276.160, 150.000], ["M9", 276.160, 154.000], ["M9", 276.160, 182.000], ["M9", 276.160, 186.000], ["M9", 276.160, 190.000], ["M9", 276.160, 194.000], ["M9", 316.160, 22.000], ["M9", 316.160, 26.000], ["M9", 316.160, 30.000], ["M9", 316.160, 34.000], ["M9", 316.160, 62.000], ["M9", 316.160, 66.000], ["M9", 316.160, 70.000], ["M9", 316.160, 74.000], ["M9", 316.160, 102.000], ["M9", 316.160, 106.000], ["M9", 316.160, 110.000], ["M9", 316.160, 114.000], ["M9", 316.160, 142.000], ["M9", 316.160, 146.000], ["M9", 316.160, 150.000], ["M9", 316.160, 154.000]]
sources.VDDA = [["M9", 326.160, 198.624], ["M9", 326.160, 202.624], ["M9", 326.160, 206.624], ["M9", 326.160, 210.624]]
