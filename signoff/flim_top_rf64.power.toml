# Bump sources of the register-file derivative's top grid: five points on the
# M9 strap under each 16 um bump, supply and ground bumps 35 um apart. Generated
# from its floorplan by flow/top_grid.tcl and copied here by make power-sources-rf64.
[power]
sources.VDD = [
    ["M9", 27.330, 0.750],
    ["M9", 27.330, 4.750],
    ["M9", 27.330, 8.750],
    ["M9", 27.330, 12.750],
    ["M9", 27.330, 16.750],
    ["M9", 27.330, 35.750],
    ["M9", 27.330, 39.750],
    ["M9", 27.330, 43.750],
    ["M9", 27.330, 47.750],
    ["M9", 27.330, 51.750],
    ["M9", 27.330, 70.750],
    ["M9", 27.330, 74.750],
    ["M9", 27.330, 78.750],
    ["M9", 27.330, 82.750],
    ["M9", 27.330, 86.750],
    ["M9", 27.330, 105.750],
    ["M9", 27.330, 109.750],
    ["M9", 27.330, 113.750],
    ["M9", 27.330, 117.750],
    ["M9", 27.330, 121.750],
    ["M9", 27.330, 140.750],
    ["M9", 27.330, 144.750],
    ["M9", 27.330, 148.750],
    ["M9", 27.330, 152.750],
    ["M9", 27.330, 156.750],
    ["M9", 62.330, 0.750],
    ["M9", 62.330, 4.750],
    ["M9", 62.330, 8.750],
    ["M9", 62.330, 12.750],
    ["M9", 62.330, 16.750],
    ["M9", 62.330, 35.750],
    ["M9", 62.330, 39.750],
    ["M9", 62.330, 43.750],
    ["M9", 62.330, 47.750],
    ["M9", 62.330, 51.750],
    ["M9", 62.330, 70.750],
    ["M9", 62.330, 74.750],
    ["M9", 62.330, 78.750],
    ["M9", 62.330, 82.750],
    ["M9", 62.330, 86.750],
    ["M9", 62.330, 105.750],
    ["M9", 62.330, 109.750],
    ["M9", 62.330, 113.750],
    ["M9", 62.330, 117.750],
    ["M9", 62.330, 121.750],
    ["M9", 62.330, 140.750],
    ["M9", 62.330, 144.750],
    ["M9", 62.330, 148.750],
    ["M9", 62.330, 152.750],
    ["M9", 62.330, 156.750],
    ["M9", 97.330, 0.750],
    ["M9", 97.330, 4.750],
    ["M9", 97.330, 8.750],
    ["M9", 97.330, 12.750],
    ["M9", 97.330, 16.750],
    ["M9", 97.330, 35.750],
    ["M9", 97.330, 39.750],
    ["M9", 97.330, 43.750],
    ["M9", 97.330, 47.750],
    ["M9", 97.330, 51.750],
    ["M9", 97.330, 70.750],
    ["M9", 97.330, 74.750],
    ["M9", 97.330, 78.750],
    ["M9", 97.330, 82.750],
    ["M9", 97.330, 86.750],
    ["M9", 97.330, 105.750],
    ["M9", 97.330, 109.750],
    ["M9", 97.330, 113.750],
    ["M9", 97.330, 117.750],
    ["M9", 97.330, 121.750],
    ["M9", 97.330, 140.750],
    ["M9", 97.330, 144.750],
    ["M9", 97.330, 148.750],
    ["M9", 97.330, 152.750],
    ["M9", 97.330, 156.750],
    ["M9", 132.330, 0.750],
    ["M9", 132.330, 4.750],
    ["M9", 132.330, 8.750],
    ["M9", 132.330, 12.750],
    ["M9", 132.330, 16.750],
    ["M9", 132.330, 35.750],
    ["M9", 132.330, 39.750],
    ["M9", 132.330, 43.750],
    ["M9", 132.330, 47.750],
    ["M9", 132.330, 51.750],
    ["M9", 132.330, 70.750],
    ["M9", 132.330, 74.750],
    ["M9", 132.330, 78.750],
    ["M9", 132.330, 82.750],
    ["M9", 132.330, 86.750],
    ["M9", 132.330, 105.750],
    ["M9", 132.330, 109.750],
    ["M9", 132.330, 113.750],
    ["M9", 132.330, 117.750],
    ["M9", 132.330, 121.750],
    ["M9", 132.330, 140.750],
    ["M9", 132.330, 144.750],
    ["M9", 132.330, 148.750],
    ["M9", 132.330, 152.750],
    ["M9", 132.330, 156.750],
    ["M9", 167.330, 0.750],
    ["M9", 167.330, 4.750],
    ["M9", 167.330, 8.750],
    ["M9", 167.330, 12.750],
    ["M9", 167.330, 16.750],
    ["M9", 167.330, 35.750],
    ["M9", 167.330, 39.750],
    ["M9", 167.330, 43.750],
    ["M9", 167.330, 47.750],
    ["M9", 167.330, 51.750],
    ["M9", 167.330, 70.750],
    ["M9", 167.330, 74.750],
    ["M9", 167.330, 78.750],
    ["M9", 167.330, 82.750],
    ["M9", 167.330, 86.750],
    ["M9", 167.330, 105.750],
    ["M9", 167.330, 109.750],
    ["M9", 167.330, 113.750],
    ["M9", 167.330, 117.750],
    ["M9", 167.330, 121.750],
    ["M9", 167.330, 140.750],
    ["M9", 167.330, 144.750],
    ["M9", 167.330, 148.750],
    ["M9", 167.330, 152.750],
    ["M9", 167.330, 156.750],
    ["M9", 202.330, 0.750],
    ["M9", 202.330, 4.750],
    ["M9", 202.330, 8.750],
    ["M9", 202.330, 12.750],
    ["M9", 202.330, 16.750],
    ["M9", 202.330, 35.750],
    ["M9", 202.330, 39.750],
    ["M9", 202.330, 43.750],
    ["M9", 202.330, 47.750],
    ["M9", 202.330, 51.750],
    ["M9", 202.330, 70.750],
    ["M9", 202.330, 74.750],
    ["M9", 202.330, 78.750],
    ["M9", 202.330, 82.750],
    ["M9", 202.330, 86.750],
    ["M9", 202.330, 105.750],
    ["M9", 202.330, 109.750],
    ["M9", 202.330, 113.750],
    ["M9", 202.330, 117.750],
    ["M9", 202.330, 121.750],
    ["M9", 202.330, 140.750],
    ["M9", 202.330, 144.750],
    ["M9", 202.330, 148.750],
    ["M9", 202.330, 152.750],
    ["M9", 202.330, 156.750],
    ["M9", 237.330, 0.750],
    ["M9", 237.330, 4.750],
    ["M9", 237.330, 8.750],
    ["M9", 237.330, 12.750],
    ["M9", 237.330, 16.750],
    ["M9", 237.330, 35.750],
    ["M9", 237.330, 39.750],
    ["M9", 237.330, 43.750],
    ["M9", 237.330, 47.750],
    ["M9", 237.330, 51.750],
    ["M9", 237.330, 70.750],
    ["M9", 237.330, 74.750],
    ["M9", 237.330, 78.750],
    ["M9", 237.330, 82.750],
    ["M9", 237.330, 86.750],
    ["M9", 237.330, 105.750],
    ["M9", 237.330, 109.750],
    ["M9", 237.330, 113.750],
    ["M9", 237.330, 117.750],
    ["M9", 237.330, 121.750],
    ["M9", 237.330, 140.750],
    ["M9", 237.330, 144.750],
    ["M9", 237.330, 148.750],
    ["M9", 237.330, 152.750],
    ["M9", 237.330, 156.750],
    ["M9", 272.330, 0.750],
    ["M9", 272.330, 4.750],
    ["M9", 272.330, 8.750],
    ["M9", 272.330, 12.750],
    ["M9", 272.330, 16.750],
    ["M9", 272.330, 35.750],
    ["M9", 272.330, 39.750],
    ["M9", 272.330, 43.750],
    ["M9", 272.330, 47.750],
    ["M9", 272.330, 51.750],
    ["M9", 272.330, 70.750],
    ["M9", 272.330, 74.750],
    ["M9", 272.330, 78.750],
    ["M9", 272.330, 82.750],
    ["M9", 272.330, 86.750],
    ["M9", 272.330, 105.750],
    ["M9", 272.330, 109.750],
    ["M9", 272.330, 113.750],
    ["M9", 272.330, 117.750],
    ["M9", 272.330, 121.750],
    ["M9", 272.330, 140.750],
    ["M9", 272.330, 144.750],
    ["M9", 272.330, 148.750],
    ["M9", 272.330, 152.750],
    ["M9", 272.330, 156.750],
    ["M9", 307.330, 0.750],
    ["M9", 307.330, 4.750],
    ["M9", 307.330, 8.750],
    ["M9", 307.330, 12.750],
    ["M9", 307.330, 16.750],
    ["M9", 307.330, 35.750],
    ["M9", 307.330, 39.750],
    ["M9", 307.330, 43.750],
    ["M9", 307.330, 47.750],
    ["M9", 307.330, 51.750],
    ["M9", 307.330, 70.750],
    ["M9", 307.330, 74.750],
    ["M9", 307.330, 78.750],
    ["M9", 307.330, 82.750],
    ["M9", 307.330, 86.750],
    ["M9", 307.330, 105.750],
    ["M9", 307.330, 109.750],
    ["M9", 307.330, 113.750],
    ["M9", 307.330, 117.750],
    ["M9", 307.330, 121.750],
    ["M9", 307.330, 140.750],
    ["M9", 307.330, 144.750],
    ["M9", 307.330, 148.750],
    ["M9", 307.330, 152.750],
    ["M9", 307.330, 156.750],
    ["M9", 342.330, 0.750],
    ["M9", 342.330, 4.750],
    ["M9", 342.330, 8.750],
    ["M9", 342.330, 12.750],
    ["M9", 342.330, 16.750],
    ["M9", 342.330, 35.750],
    ["M9", 342.330, 39.750],
    ["M9", 342.330, 43.750],
    ["M9", 342.330, 47.750],
    ["M9", 342.330, 51.750],
    ["M9", 342.330, 70.750],
    ["M9", 342.330, 74.750],
    ["M9", 342.330, 78.750],
    ["M9", 342.330, 82.750],
    ["M9", 342.330, 86.750],
    ["M9", 342.330, 105.750],
    ["M9", 342.330, 109.750],
    ["M9", 342.330, 113.750],
    ["M9", 342.330, 117.750],
    ["M9", 342.330, 121.750],
    ["M9", 342.330, 140.750],
    ["M9", 342.330, 144.750],
    ["M9", 342.330, 148.750],
    ["M9", 342.330, 152.750],
    ["M9", 342.330, 156.750],
    ["M9", 377.330, 0.750],
    ["M9", 377.330, 4.750],
    ["M9", 377.330, 8.750],
    ["M9", 377.330, 12.750],
    ["M9", 377.330, 16.750],
    ["M9", 377.330, 35.750],
    ["M9", 377.330, 39.750],
    ["M9", 377.330, 43.750],
    ["M9", 377.330, 47.750],
    ["M9", 377.330, 51.750],
    ["M9", 377.330, 70.750],
    ["M9", 377.330, 74.750],
    ["M9", 377.330, 78.750],
    ["M9", 377.330, 82.750],
    ["M9", 377.330, 86.750],
    ["M9", 377.330, 105.750],
    ["M9", 377.330, 109.750],
    ["M9", 377.330, 113.750],
    ["M9", 377.330, 117.750],
    ["M9", 377.330, 121.750],
    ["M9", 377.330, 140.750],
    ["M9", 377.330, 144.750],
    ["M9", 377.330, 148.750],
    ["M9", 377.330, 152.750],
    ["M9", 377.330, 156.750],
    ["M9", 412.330, 0.750],
    ["M9", 412.330, 4.750],
    ["M9", 412.330, 8.750],
    ["M9", 412.330, 12.750],
    ["M9", 412.330, 16.750],
    ["M9", 412.330, 35.750],
    ["M9", 412.330, 39.750],
    ["M9", 412.330, 43.750],
    ["M9", 412.330, 47.750],
    ["M9", 412.330, 51.750],
    ["M9", 412.330, 70.750],
    ["M9", 412.330, 74.750],
    ["M9", 412.330, 78.750],
    ["M9", 412.330, 82.750],
    ["M9", 412.330, 86.750],
    ["M9", 412.330, 105.750],
    ["M9", 412.330, 109.750],
    ["M9", 412.330, 113.750],
    ["M9", 412.330, 117.750],
    ["M9", 412.330, 121.750],
    ["M9", 412.330, 140.750],
    ["M9", 412.330, 144.750],
    ["M9", 412.330, 148.750],
    ["M9", 412.330, 152.750],
    ["M9", 412.330, 156.750],
    ["M9", 447.330, 0.750],
    ["M9", 447.330, 4.750],
    ["M9", 447.330, 8.750],
    ["M9", 447.330, 12.750],
    ["M9", 447.330, 16.750],
    ["M9", 447.330, 35.750],
    ["M9", 447.330, 39.750],
    ["M9", 447.330, 43.750],
    ["M9", 447.330, 47.750],
    ["M9", 447.330, 51.750],
    ["M9", 447.330, 70.750],
    ["M9", 447.330, 74.750],
    ["M9", 447.330, 78.750],
    ["M9", 447.330, 82.750],
    ["M9", 447.330, 86.750],
    ["M9", 447.330, 105.750],
    ["M9", 447.330, 109.750],
    ["M9", 447.330, 113.750],
    ["M9", 447.330, 117.750],
    ["M9", 447.330, 121.750],
    ["M9", 447.330, 140.750],
    ["M9", 447.330, 144.750],
    ["M9", 447.330, 148.750],
    ["M9", 447.330, 152.750],
    ["M9", 447.330, 156.750],
    ["M9", 482.330, 0.750],
    ["M9", 482.330, 4.750],
    ["M9", 482.330, 8.750],
    ["M9", 482.330, 12.750],
    ["M9", 482.330, 16.750],
    ["M9", 482.330, 35.750],
    ["M9", 482.330, 39.750],
    ["M9", 482.330, 43.750],
    ["M9", 482.330, 47.750],
    ["M9", 482.330, 51.750],
    ["M9", 482.330, 70.750],
    ["M9", 482.330, 74.750],
    ["M9", 482.330, 78.750],
    ["M9", 482.330, 82.750],
    ["M9", 482.330, 86.750],
    ["M9", 482.330, 105.750],
    ["M9", 482.330, 109.750],
    ["M9", 482.330, 113.750],
    ["M9", 482.330, 117.750],
    ["M9", 482.330, 121.750],
    ["M9", 482.330, 140.750],
    ["M9", 482.330, 144.750],
    ["M9", 482.330, 148.750],
    ["M9", 482.330, 152.750],
    ["M9", 482.330, 156.750],
    ["M9", 517.330, 0.750],
    ["M9", 517.330, 4.750],
    ["M9", 517.330, 8.750],
    ["M9", 517.330, 12.750],
    ["M9", 517.330, 16.750],
    ["M9", 517.330, 35.750],
    ["M9", 517.330, 39.750],
    ["M9", 517.330, 43.750],
    ["M9", 517.330, 47.750],
    ["M9", 517.330, 51.750],
    ["M9", 517.330, 70.750],
    ["M9", 517.330, 74.750],
    ["M9", 517.330, 78.750],
    ["M9", 517.330, 82.750],
    ["M9", 517.330, 86.750],
    ["M9", 517.330, 105.750],
    ["M9", 517.330, 109.750],
    ["M9", 517.330, 113.750],
    ["M9", 517.330, 117.750],
    ["M9", 517.330, 121.750],
    ["M9", 517.330, 140.750],
    ["M9", 517.330, 144.750],
    ["M9", 517.330, 148.750],
    ["M9", 517.330, 152.750],
    ["M9", 517.330, 156.750],
    ["M9", 552.330, 0.750],
    ["M9", 552.330, 4.750],
    ["M9", 552.330, 8.750],
    ["M9", 552.330, 12.750],
    ["M9", 552.330, 16.750],
    ["M9", 552.330, 35.750],
    ["M9", 552.330, 39.750],
    ["M9", 552.330, 43.750],
    ["M9", 552.330, 47.750],
    ["M9", 552.330, 51.750],
    ["M9", 552.330, 70.750],
    ["M9", 552.330, 74.750],
    ["M9", 552.330, 78.750],
    ["M9", 552.330, 82.750],
    ["M9", 552.330, 86.750],
    ["M9", 552.330, 105.750],
    ["M9", 552.330, 109.750],
    ["M9", 552.330, 113.750],
    ["M9", 552.330, 117.750],
    ["M9", 552.330, 121.750],
    ["M9", 552.330, 140.750],
    ["M9", 552.330, 144.750],
    ["M9", 552.330, 148.750],
    ["M9", 552.330, 152.750],
    ["M9", 552.330, 156.750],
    ["M9", 587.330, 0.750],
    ["M9", 587.330, 4.750],
    ["M9", 587.330, 8.750],
    ["M9", 587.330, 12.750],
    ["M9", 587.330, 16.750],
    ["M9", 587.330, 35.750],
    ["M9", 587.330, 39.750],
    ["M9", 587.330, 43.750],
    ["M9", 587.330, 47.750],
    ["M9", 587.330, 51.750],
    ["M9", 587.330, 70.750],
    ["M9", 587.330, 74.750],
    ["M9", 587.330, 78.750],
    ["M9", 587.330, 82.750],
    ["M9", 587.330, 86.750],
    ["M9", 587.330, 105.750],
    ["M9", 587.330, 109.750],
    ["M9", 587.330, 113.750],
    ["M9", 587.330, 117.750],
    ["M9", 587.330, 121.750],
    ["M9", 587.330, 140.750],
    ["M9", 587.330, 144.750],
    ["M9", 587.330, 148.750],
    ["M9", 587.330, 152.750],
    ["M9", 587.330, 156.750],
    ["M9", 622.330, 0.750],
    ["M9", 622.330, 4.750],
    ["M9", 622.330, 8.750],
    ["M9", 622.330, 12.750],
    ["M9", 622.330, 16.750],
    ["M9", 622.330, 35.750],
    ["M9", 622.330, 39.750],
    ["M9", 622.330, 43.750],
    ["M9", 622.330, 47.750],
    ["M9", 622.330, 51.750],
    ["M9", 622.330, 70.750],
    ["M9", 622.330, 74.750],
    ["M9", 622.330, 78.750],
    ["M9", 622.330, 82.750],
    ["M9", 622.330, 86.750],
    ["M9", 622.330, 105.750],
    ["M9", 622.330, 109.750],
    ["M9", 622.330, 113.750],
    ["M9", 622.330, 117.750],
    ["M9", 622.330, 121.750],
    ["M9", 622.330, 140.750],
    ["M9", 622.330, 144.750],
    ["M9", 622.330, 148.750],
    ["M9", 622.330, 152.750],
    ["M9", 622.330, 156.750],
    ["M9", 657.330, 0.750],
    ["M9", 657.330, 4.750],
    ["M9", 657.330, 8.750],
    ["M9", 657.330, 12.750],
    ["M9", 657.330, 16.750],
    ["M9", 657.330, 35.750],
    ["M9", 657.330, 39.750],
    ["M9", 657.330, 43.750],
    ["M9", 657.330, 47.750],
    ["M9", 657.330, 51.750],
    ["M9", 657.330, 70.750],
    ["M9", 657.330, 74.750],
    ["M9", 657.330, 78.750],
    ["M9", 657.330, 82.750],
    ["M9", 657.330, 86.750],
    ["M9", 657.330, 105.750],
    ["M9", 657.330, 109.750],
    ["M9", 657.330, 113.750],
    ["M9", 657.330, 117.750],
    ["M9", 657.330, 121.750],
    ["M9", 657.330, 140.750],
    ["M9", 657.330, 144.750],
    ["M9", 657.330, 148.750],
    ["M9", 657.330, 152.750],
    ["M9", 657.330, 156.750],
    ["M9", 692.330, 0.750],
    ["M9", 692.330, 4.750],
    ["M9", 692.330, 8.750],
    ["M9", 692.330, 12.750],
    ["M9", 692.330, 16.750],
    ["M9", 692.330, 35.750],
    ["M9", 692.330, 39.750],
    ["M9", 692.330, 43.750],
    ["M9", 692.330, 47.750],
    ["M9", 692.330, 51.750],
    ["M9", 692.330, 70.750],
    ["M9", 692.330, 74.750],
    ["M9", 692.330, 78.750],
    ["M9", 692.330, 82.750],
    ["M9", 692.330, 86.750],
    ["M9", 692.330, 105.750],
    ["M9", 692.330, 109.750],
    ["M9", 692.330, 113.750],
    ["M9", 692.330, 117.750],
    ["M9", 692.330, 121.750],
    ["M9", 692.330, 140.750],
    ["M9", 692.330, 144.750],
    ["M9", 692.330, 148.750],
    ["M9", 692.330, 152.750],
    ["M9", 692.330, 156.750],
    ["M9", 727.330, 0.750],
    ["M9", 727.330, 4.750],
    ["M9", 727.330, 8.750],
    ["M9", 727.330, 12.750],
    ["M9", 727.330, 16.750],
    ["M9", 727.330, 35.750],
    ["M9", 727.330, 39.750],
    ["M9", 727.330, 43.750],
    ["M9", 727.330, 47.750],
    ["M9", 727.330, 51.750],
    ["M9", 727.330, 70.750],
    ["M9", 727.330, 74.750],
    ["M9", 727.330, 78.750],
    ["M9", 727.330, 82.750],
    ["M9", 727.330, 86.750],
    ["M9", 727.330, 105.750],
    ["M9", 727.330, 109.750],
    ["M9", 727.330, 113.750],
    ["M9", 727.330, 117.750],
    ["M9", 727.330, 121.750],
    ["M9", 727.330, 140.750],
    ["M9", 727.330, 144.750],
    ["M9", 727.330, 148.750],
    ["M9", 727.330, 152.750],
    ["M9", 727.330, 156.750]
]
sources.VSS = [
    ["M9", 9.830, 18.250],
    ["M9", 9.830, 22.250],
    ["M9", 9.830, 26.250],
    ["M9", 9.830, 30.250],
    ["M9", 9.830, 34.250],
    ["M9", 9.830, 53.250],
    ["M9", 9.830, 57.250],
    ["M9", 9.830, 61.250],
    ["M9", 9.830, 65.250],
    ["M9", 9.830, 69.250],
    ["M9", 9.830, 88.250],
    ["M9", 9.830, 92.250],
    ["M9", 9.830, 96.250],
    ["M9", 9.830, 100.250],
    ["M9", 9.830, 104.250],
    ["M9", 9.830, 123.250],
    ["M9", 9.830, 127.250],
    ["M9", 9.830, 131.250],
    ["M9", 9.830, 135.250],
    ["M9", 9.830, 139.250],
    ["M9", 9.830, 158.250],
    ["M9", 9.830, 162.250],
    ["M9", 9.830, 166.250],
    ["M9", 9.830, 170.250],
    ["M9", 9.830, 174.250],
    ["M9", 44.830, 18.250],
    ["M9", 44.830, 22.250],
    ["M9", 44.830, 26.250],
    ["M9", 44.830, 30.250],
    ["M9", 44.830, 34.250],
    ["M9", 44.830, 53.250],
    ["M9", 44.830, 57.250],
    ["M9", 44.830, 61.250],
    ["M9", 44.830, 65.250],
    ["M9", 44.830, 69.250],
    ["M9", 44.830, 88.250],
    ["M9", 44.830, 92.250],
    ["M9", 44.830, 96.250],
    ["M9", 44.830, 100.250],
    ["M9", 44.830, 104.250],
    ["M9", 44.830, 123.250],
    ["M9", 44.830, 127.250],
    ["M9", 44.830, 131.250],
    ["M9", 44.830, 135.250],
    ["M9", 44.830, 139.250],
    ["M9", 44.830, 158.250],
    ["M9", 44.830, 162.250],
    ["M9", 44.830, 166.250],
    ["M9", 44.830, 170.250],
    ["M9", 44.830, 174.250],
    ["M9", 79.830, 18.250],
    ["M9", 79.830, 22.250],
    ["M9", 79.830, 26.250],
    ["M9", 79.830, 30.250],
    ["M9", 79.830, 34.250],
    ["M9", 79.830, 53.250],
    ["M9", 79.830, 57.250],
    ["M9", 79.830, 61.250],
    ["M9", 79.830, 65.250],
    ["M9", 79.830, 69.250],
    ["M9", 79.830, 88.250],
    ["M9", 79.830, 92.250],
    ["M9", 79.830, 96.250],
    ["M9", 79.830, 100.250],
    ["M9", 79.830, 104.250],
    ["M9", 79.830, 123.250],
    ["M9", 79.830, 127.250],
    ["M9", 79.830, 131.250],
    ["M9", 79.830, 135.250],
    ["M9", 79.830, 139.250],
    ["M9", 79.830, 158.250],
    ["M9", 79.830, 162.250],
    ["M9", 79.830, 166.250],
    ["M9", 79.830, 170.250],
    ["M9", 79.830, 174.250],
    ["M9", 114.830, 18.250],
    ["M9", 114.830, 22.250],
    ["M9", 114.830, 26.250],
    ["M9", 114.830, 30.250],
    ["M9", 114.830, 34.250],
    ["M9", 114.830, 53.250],
    ["M9", 114.830, 57.250],
    ["M9", 114.830, 61.250],
    ["M9", 114.830, 65.250],
    ["M9", 114.830, 69.250],
    ["M9", 114.830, 88.250],
    ["M9", 114.830, 92.250],
    ["M9", 114.830, 96.250],
    ["M9", 114.830, 100.250],
    ["M9", 114.830, 104.250],
    ["M9", 114.830, 123.250],
    ["M9", 114.830, 127.250],
    ["M9", 114.830, 131.250],
    ["M9", 114.830, 135.250],
    ["M9", 114.830, 139.250],
    ["M9", 114.830, 158.250],
    ["M9", 114.830, 162.250],
    ["M9", 114.830, 166.250],
    ["M9", 114.830, 170.250],
    ["M9", 114.830, 174.250],
    ["M9", 149.830, 18.250],
    ["M9", 149.830, 22.250],
    ["M9", 149.830, 26.250],
    ["M9", 149.830, 30.250],
    ["M9", 149.830, 34.250],
    ["M9", 149.830, 53.250],
    ["M9", 149.830, 57.250],
    ["M9", 149.830, 61.250],
    ["M9", 149.830, 65.250],
    ["M9", 149.830, 69.250],
    ["M9", 149.830, 88.250],
    ["M9", 149.830, 92.250],
    ["M9", 149.830, 96.250],
    ["M9", 149.830, 100.250],
    ["M9", 149.830, 104.250],
    ["M9", 149.830, 123.250],
    ["M9", 149.830, 127.250],
    ["M9", 149.830, 131.250],
    ["M9", 149.830, 135.250],
    ["M9", 149.830, 139.250],
    ["M9", 149.830, 158.250],
    ["M9", 149.830, 162.250],
    ["M9", 149.830, 166.250],
    ["M9", 149.830, 170.250],
    ["M9", 149.830, 174.250],
    ["M9", 184.830, 18.250],
    ["M9", 184.830, 22.250],
    ["M9", 184.830, 26.250],
    ["M9", 184.830, 30.250],
    ["M9", 184.830, 34.250],
    ["M9", 184.830, 53.250],
    ["M9", 184.830, 57.250],
    ["M9", 184.830, 61.250],
    ["M9", 184.830, 65.250],
    ["M9", 184.830, 69.250],
    ["M9", 184.830, 88.250],
    ["M9", 184.830, 92.250],
    ["M9", 184.830, 96.250],
    ["M9", 184.830, 100.250],
    ["M9", 184.830, 104.250],
    ["M9", 184.830, 123.250],
    ["M9", 184.830, 127.250],
    ["M9", 184.830, 131.250],
    ["M9", 184.830, 135.250],
    ["M9", 184.830, 139.250],
    ["M9", 184.830, 158.250],
    ["M9", 184.830, 162.250],
    ["M9", 184.830, 166.250],
    ["M9", 184.830, 170.250],
    ["M9", 184.830, 174.250],
    ["M9", 219.830, 18.250],
    ["M9", 219.830, 22.250],
    ["M9", 219.830, 26.250],
    ["M9", 219.830, 30.250],
    ["M9", 219.830, 34.250],
    ["M9", 219.830, 53.250],
    ["M9", 219.830, 57.250],
    ["M9", 219.830, 61.250],
    ["M9", 219.830, 65.250],
    ["M9", 219.830, 69.250],
    ["M9", 219.830, 88.250],
    ["M9", 219.830, 92.250],
    ["M9", 219.830, 96.250],
    ["M9", 219.830, 100.250],
    ["M9", 219.830, 104.250],
    ["M9", 219.830, 123.250],
    ["M9", 219.830, 127.250],
    ["M9", 219.830, 131.250],
    ["M9", 219.830, 135.250],
    ["M9", 219.830, 139.250],
    ["M9", 219.830, 158.250],
    ["M9", 219.830, 162.250],
    ["M9", 219.830, 166.250],
    ["M9", 219.830, 170.250],
    ["M9", 219.830, 174.250],
    ["M9", 254.830, 18.250],
    ["M9", 254.830, 22.250],
    ["M9", 254.830, 26.250],
    ["M9", 254.830, 30.250],
    ["M9", 254.830, 34.250],
    ["M9", 254.830, 53.250],
    ["M9", 254.830, 57.250],
    ["M9", 254.830, 61.250],
    ["M9", 254.830, 65.250],
    ["M9", 254.830, 69.250],
    ["M9", 254.830, 88.250],
    ["M9", 254.830, 92.250],
    ["M9", 254.830, 96.250],
    ["M9", 254.830, 100.250],
    ["M9", 254.830, 104.250],
    ["M9", 254.830, 123.250],
    ["M9", 254.830, 127.250],
    ["M9", 254.830, 131.250],
    ["M9", 254.830, 135.250],
    ["M9", 254.830, 139.250],
    ["M9", 254.830, 158.250],
    ["M9", 254.830, 162.250],
    ["M9", 254.830, 166.250],
    ["M9", 254.830, 170.250],
    ["M9", 254.830, 174.250],
    ["M9", 289.830, 18.250],
    ["M9", 289.830, 22.250],
    ["M9", 289.830, 26.250],
    ["M9", 289.830, 30.250],
    ["M9", 289.830, 34.250],
    ["M9", 289.830, 53.250],
    ["M9", 289.830, 57.250],
    ["M9", 289.830, 61.250],
    ["M9", 289.830, 65.250],
    ["M9", 289.830, 69.250],
    ["M9", 289.830, 88.250],
    ["M9", 289.830, 92.250],
    ["M9", 289.830, 96.250],
    ["M9", 289.830, 100.250],
    ["M9", 289.830, 104.250],
    ["M9", 289.830, 123.250],
    ["M9", 289.830, 127.250],
    ["M9", 289.830, 131.250],
    ["M9", 289.830, 135.250],
    ["M9", 289.830, 139.250],
    ["M9", 289.830, 158.250],
    ["M9", 289.830, 162.250],
    ["M9", 289.830, 166.250],
    ["M9", 289.830, 170.250],
    ["M9", 289.830, 174.250],
    ["M9", 324.830, 18.250],
    ["M9", 324.830, 22.250],
    ["M9", 324.830, 26.250],
    ["M9", 324.830, 30.250],
    ["M9", 324.830, 34.250],
    ["M9", 324.830, 53.250],
    ["M9", 324.830, 57.250],
    ["M9", 324.830, 61.250],
    ["M9", 324.830, 65.250],
    ["M9", 324.830, 69.250],
    ["M9", 324.830, 88.250],
    ["M9", 324.830, 92.250],
    ["M9", 324.830, 96.250],
    ["M9", 324.830, 100.250],
    ["M9", 324.830, 104.250],
    ["M9", 324.830, 123.250],
    ["M9", 324.830, 127.250],
    ["M9", 324.830, 131.250],
    ["M9", 324.830, 135.250],
    ["M9", 324.830, 139.250],
    ["M9", 324.830, 158.250],
    ["M9", 324.830, 162.250],
    ["M9", 324.830, 166.250],
    ["M9", 324.830, 170.250],
    ["M9", 324.830, 174.250],
    ["M9", 359.830, 18.250],
    ["M9", 359.830, 22.250],
    ["M9", 359.830, 26.250],
    ["M9", 359.830, 30.250],
    ["M9", 359.830, 34.250],
    ["M9", 359.830, 53.250],
    ["M9", 359.830, 57.250],
    ["M9", 359.830, 61.250],
    ["M9", 359.830, 65.250],
    ["M9", 359.830, 69.250],
    ["M9", 359.830, 88.250],
    ["M9", 359.830, 92.250],
    ["M9", 359.830, 96.250],
    ["M9", 359.830, 100.250],
    ["M9", 359.830, 104.250],
    ["M9", 359.830, 123.250],
    ["M9", 359.830, 127.250],
    ["M9", 359.830, 131.250],
    ["M9", 359.830, 135.250],
    ["M9", 359.830, 139.250],
    ["M9", 359.830, 158.250],
    ["M9", 359.830, 162.250],
    ["M9", 359.830, 166.250],
    ["M9", 359.830, 170.250],
    ["M9", 359.830, 174.250],
    ["M9", 394.830, 18.250],
    ["M9", 394.830, 22.250],
    ["M9", 394.830, 26.250],
    ["M9", 394.830, 30.250],
    ["M9", 394.830, 34.250],
    ["M9", 394.830, 53.250],
    ["M9", 394.830, 57.250],
    ["M9", 394.830, 61.250],
    ["M9", 394.830, 65.250],
    ["M9", 394.830, 69.250],
    ["M9", 394.830, 88.250],
    ["M9", 394.830, 92.250],
    ["M9", 394.830, 96.250],
    ["M9", 394.830, 100.250],
    ["M9", 394.830, 104.250],
    ["M9", 394.830, 123.250],
    ["M9", 394.830, 127.250],
    ["M9", 394.830, 131.250],
    ["M9", 394.830, 135.250],
    ["M9", 394.830, 139.250],
    ["M9", 394.830, 158.250],
    ["M9", 394.830, 162.250],
    ["M9", 394.830, 166.250],
    ["M9", 394.830, 170.250],
    ["M9", 394.830, 174.250],
    ["M9", 429.830, 18.250],
    ["M9", 429.830, 22.250],
    ["M9", 429.830, 26.250],
    ["M9", 429.830, 30.250],
    ["M9", 429.830, 34.250],
    ["M9", 429.830, 53.250],
    ["M9", 429.830, 57.250],
    ["M9", 429.830, 61.250],
    ["M9", 429.830, 65.250],
    ["M9", 429.830, 69.250],
    ["M9", 429.830, 88.250],
    ["M9", 429.830, 92.250],
    ["M9", 429.830, 96.250],
    ["M9", 429.830, 100.250],
    ["M9", 429.830, 104.250],
    ["M9", 429.830, 123.250],
    ["M9", 429.830, 127.250],
    ["M9", 429.830, 131.250],
    ["M9", 429.830, 135.250],
    ["M9", 429.830, 139.250],
    ["M9", 429.830, 158.250],
    ["M9", 429.830, 162.250],
    ["M9", 429.830, 166.250],
    ["M9", 429.830, 170.250],
    ["M9", 429.830, 174.250],
    ["M9", 464.830, 18.250],
    ["M9", 464.830, 22.250],
    ["M9", 464.830, 26.250],
    ["M9", 464.830, 30.250],
    ["M9", 464.830, 34.250],
    ["M9", 464.830, 53.250],
    ["M9", 464.830, 57.250],
    ["M9", 464.830, 61.250],
    ["M9", 464.830, 65.250],
    ["M9", 464.830, 69.250],
    ["M9", 464.830, 88.250],
    ["M9", 464.830, 92.250],
    ["M9", 464.830, 96.250],
    ["M9", 464.830, 100.250],
    ["M9", 464.830, 104.250],
    ["M9", 464.830, 123.250],
    ["M9", 464.830, 127.250],
    ["M9", 464.830, 131.250],
    ["M9", 464.830, 135.250],
    ["M9", 464.830, 139.250],
    ["M9", 464.830, 158.250],
    ["M9", 464.830, 162.250],
    ["M9", 464.830, 166.250],
    ["M9", 464.830, 170.250],
    ["M9", 464.830, 174.250],
    ["M9", 499.830, 18.250],
    ["M9", 499.830, 22.250],
    ["M9", 499.830, 26.250],
    ["M9", 499.830, 30.250],
    ["M9", 499.830, 34.250],
    ["M9", 499.830, 53.250],
    ["M9", 499.830, 57.250],
    ["M9", 499.830, 61.250],
    ["M9", 499.830, 65.250],
    ["M9", 499.830, 69.250],
    ["M9", 499.830, 88.250],
    ["M9", 499.830, 92.250],
    ["M9", 499.830, 96.250],
    ["M9", 499.830, 100.250],
    ["M9", 499.830, 104.250],
    ["M9", 499.830, 123.250],
    ["M9", 499.830, 127.250],
    ["M9", 499.830, 131.250],
    ["M9", 499.830, 135.250],
    ["M9", 499.830, 139.250],
    ["M9", 499.830, 158.250],
    ["M9", 499.830, 162.250],
    ["M9", 499.830, 166.250],
    ["M9", 499.830, 170.250],
    ["M9", 499.830, 174.250],
    ["M9", 534.830, 18.250],
    ["M9", 534.830, 22.250],
    ["M9", 534.830, 26.250],
    ["M9", 534.830, 30.250],
    ["M9", 534.830, 34.250],
    ["M9", 534.830, 53.250],
    ["M9", 534.830, 57.250],
    ["M9", 534.830, 61.250],
    ["M9", 534.830, 65.250],
    ["M9", 534.830, 69.250],
    ["M9", 534.830, 88.250],
    ["M9", 534.830, 92.250],
    ["M9", 534.830, 96.250],
    ["M9", 534.830, 100.250],
    ["M9", 534.830, 104.250],
    ["M9", 534.830, 123.250],
    ["M9", 534.830, 127.250],
    ["M9", 534.830, 131.250],
    ["M9", 534.830, 135.250],
    ["M9", 534.830, 139.250],
    ["M9", 534.830, 158.250],
    ["M9", 534.830, 162.250],
    ["M9", 534.830, 166.250],
    ["M9", 534.830, 170.250],
    ["M9", 534.830, 174.250],
    ["M9", 569.830, 18.250],
    ["M9", 569.830, 22.250],
    ["M9", 569.830, 26.250],
    ["M9", 569.830, 30.250],
    ["M9", 569.830, 34.250],
    ["M9", 569.830, 53.250],
    ["M9", 569.830, 57.250],
    ["M9", 569.830, 61.250],
    ["M9", 569.830, 65.250],
    ["M9", 569.830, 69.250],
    ["M9", 569.830, 88.250],
    ["M9", 569.830, 92.250],
    ["M9", 569.830, 96.250],
    ["M9", 569.830, 100.250],
    ["M9", 569.830, 104.250],
    ["M9", 569.830, 123.250],
    ["M9", 569.830, 127.250],
    ["M9", 569.830, 131.250],
    ["M9", 569.830, 135.250],
    ["M9", 569.830, 139.250],
    ["M9", 569.830, 158.250],
    ["M9", 569.830, 162.250],
    ["M9", 569.830, 166.250],
    ["M9", 569.830, 170.250],
    ["M9", 569.830, 174.250],
    ["M9", 604.830, 18.250],
    ["M9", 604.830, 22.250],
    ["M9", 604.830, 26.250],
    ["M9", 604.830, 30.250],
    ["M9", 604.830, 34.250],
    ["M9", 604.830, 53.250],
    ["M9", 604.830, 57.250],
    ["M9", 604.830, 61.250],
    ["M9", 604.830, 65.250],
    ["M9", 604.830, 69.250],
    ["M9", 604.830, 88.250],
    ["M9", 604.830, 92.250],
    ["M9", 604.830, 96.250],
    ["M9", 604.830, 100.250],
    ["M9", 604.830, 104.250],
    ["M9", 604.830, 123.250],
    ["M9", 604.830, 127.250],
    ["M9", 604.830, 131.250],
    ["M9", 604.830, 135.250],
    ["M9", 604.830, 139.250],
    ["M9", 604.830, 158.250],
    ["M9", 604.830, 162.250],
    ["M9", 604.830, 166.250],
    ["M9", 604.830, 170.250],
    ["M9", 604.830, 174.250],
    ["M9", 639.830, 18.250],
    ["M9", 639.830, 22.250],
    ["M9", 639.830, 26.250],
    ["M9", 639.830, 30.250],
    ["M9", 639.830, 34.250],
    ["M9", 639.830, 53.250],
    ["M9", 639.830, 57.250],
    ["M9", 639.830, 61.250],
    ["M9", 639.830, 65.250],
    ["M9", 639.830, 69.250],
    ["M9", 639.830, 88.250],
    ["M9", 639.830, 92.250],
    ["M9", 639.830, 96.250],
    ["M9", 639.830, 100.250],
    ["M9", 639.830, 104.250],
    ["M9", 639.830, 123.250],
    ["M9", 639.830, 127.250],
    ["M9", 639.830, 131.250],
    ["M9", 639.830, 135.250],
    ["M9", 639.830, 139.250],
    ["M9", 639.830, 158.250],
    ["M9", 639.830, 162.250],
    ["M9", 639.830, 166.250],
    ["M9", 639.830, 170.250],
    ["M9", 639.830, 174.250],
    ["M9", 674.830, 18.250],
    ["M9", 674.830, 22.250],
    ["M9", 674.830, 26.250],
    ["M9", 674.830, 30.250],
    ["M9", 674.830, 34.250],
    ["M9", 674.830, 53.250],
    ["M9", 674.830, 57.250],
    ["M9", 674.830, 61.250],
    ["M9", 674.830, 65.250],
    ["M9", 674.830, 69.250],
    ["M9", 674.830, 88.250],
    ["M9", 674.830, 92.250],
    ["M9", 674.830, 96.250],
    ["M9", 674.830, 100.250],
    ["M9", 674.830, 104.250],
    ["M9", 674.830, 123.250],
    ["M9", 674.830, 127.250],
    ["M9", 674.830, 131.250],
    ["M9", 674.830, 135.250],
    ["M9", 674.830, 139.250],
    ["M9", 674.830, 158.250],
    ["M9", 674.830, 162.250],
    ["M9", 674.830, 166.250],
    ["M9", 674.830, 170.250],
    ["M9", 674.830, 174.250],
    ["M9", 709.830, 18.250],
    ["M9", 709.830, 22.250],
    ["M9", 709.830, 26.250],
    ["M9", 709.830, 30.250],
    ["M9", 709.830, 34.250],
    ["M9", 709.830, 53.250],
    ["M9", 709.830, 57.250],
    ["M9", 709.830, 61.250],
    ["M9", 709.830, 65.250],
    ["M9", 709.830, 69.250],
    ["M9", 709.830, 88.250],
    ["M9", 709.830, 92.250],
    ["M9", 709.830, 96.250],
    ["M9", 709.830, 100.250],
    ["M9", 709.830, 104.250],
    ["M9", 709.830, 123.250],
    ["M9", 709.830, 127.250],
    ["M9", 709.830, 131.250],
    ["M9", 709.830, 135.250],
    ["M9", 709.830, 139.250],
    ["M9", 709.830, 158.250],
    ["M9", 709.830, 162.250],
    ["M9", 709.830, 166.250],
    ["M9", 709.830, 170.250],
    ["M9", 709.830, 174.250]
]
