# Feed points of the supply bumps on the M9 straps, in um
[power]
sources.VDD = [["M9", 30.247, 25.000], ["M9", 30.247, 33.000], ["M9", 30.247, 41.000], ["M9", 30.247, 75.000], ["M9", 30.247, 83.000], ["M9", 30.247, 91.000], ["M9", 30.247, 125.000], ["M9", 30.247, 133.000], ["M9", 30.247, 141.000], ["M9", 80.248, 25.000], ["M9", 80.248, 33.000], ["M9", 80.248, 41.000], ["M9", 80.248, 75.000], ["M9", 80.248, 83.000], ["M9", 80.248, 91.000], ["M9", 80.248, 125.000], ["M9", 80.248, 133.000], ["M9", 80.248, 141.000]]
sources.VSS = [["M9", 5.247, 8.000], ["M9", 5.247, 16.000], ["M9", 5.247, 50.000], ["M9", 5.247, 58.000], ["M9", 5.247, 66.000], ["M9", 5.247, 100.000], ["M9", 5.247, 108.000], ["M9", 5.247, 116.000], ["M9", 5.247, 150.000], ["M9", 5.247, 158.000], ["M9", 5.247, 166.000], ["M9", 55.248, 8.000], ["M9", 55.248, 16.000], ["M9", 55.248, 50.000], ["M9", 55.248, 58.000], ["M9", 55.248, 66.000], ["M9", 55.248, 100.000], ["M9", 55.248, 108.000], ["M9", 55.248, 116.000], ["M9", 55.248, 150.000], ["M9", 55.248, 158.000], ["M9", 55.248, 166.000], ["M9", 105.249, 8.000], ["M9", 105.249, 16.000], ["M9", 105.249, 50.000], ["M9", 105.249, 58.000], ["M9", 105.249, 66.000], ["M9", 105.249, 100.000], ["M9", 105.249, 108.000], ["M9", 105.249, 116.000], ["M9", 105.249, 150.000], ["M9", 105.249, 158.000], ["M9", 105.249, 166.000]]
