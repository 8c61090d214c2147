# Feed points on the supply pins, at most 25.6 um apart along each,
# written by scripts/feed_points.py from the final layout
[power]
sources.VDD = [["M9", 206.760, 2.251], ["M9", 206.760, 23.652], ["M9", 206.760, 45.054], ["M9", 206.760, 66.456], ["M9", 206.760, 87.857], ["M9", 206.760, 109.258], ["M9", 206.760, 130.660], ["M9", 200.360, 2.251], ["M9", 200.360, 23.652], ["M9", 200.360, 45.054], ["M9", 200.360, 66.456], ["M9", 200.360, 87.857], ["M9", 200.360, 109.258], ["M9", 200.360, 130.660], ["M9", 193.960, 2.251], ["M9", 193.960, 23.652], ["M9", 193.960, 45.054], ["M9", 193.960, 66.456], ["M9", 193.960, 87.857], ["M9", 193.960, 109.258], ["M9", 193.960, 130.660], ["M9", 187.560, 2.251], ["M9", 187.560, 23.652], ["M9", 187.560, 45.054], ["M9", 187.560, 66.456], ["M9", 187.560, 87.857], ["M9", 187.560, 109.258], ["M9", 187.560, 130.660], ["M9", 181.160, 2.251], ["M9", 181.160, 23.652], ["M9", 181.160, 45.054], ["M9", 181.160, 66.456], ["M9", 181.160, 87.857], ["M9", 181.160, 109.258], ["M9", 181.160, 130.660], ["M9", 174.760, 2.251], ["M9", 174.760, 23.652], ["M9", 174.760, 45.054], ["M9", 174.760, 66.456], ["M9", 174.760, 87.857], ["M9", 174.760, 109.258], ["M9", 174.760, 130.660], ["M9", 168.360, 2.251], ["M9", 168.360, 23.652], ["M9", 168.360, 45.054], ["M9", 168.360, 66.456], ["M9", 168.360, 87.857], ["M9", 168.360, 109.258], ["M9", 168.360, 130.660], ["M9", 161.960, 2.251], ["M9", 161.960, 23.652], ["M9", 161.960, 45.054], ["M9", 161.960, 66.456], ["M9", 161.960, 87.857], ["M9", 161.960, 109.258], ["M9", 161.960, 130.660], ["M9", 155.560, 2.251], ["M9", 155.560, 23.652], ["M9", 155.560, 45.054], ["M9", 155.560, 66.456], ["M9", 155.560, 87.857], ["M9", 155.560, 109.258], ["M9", 155.560, 130.660], ["M9", 149.160, 2.251], ["M9", 149.160, 23.652], ["M9", 149.160, 45.054], ["M9", 149.160, 66.456], ["M9", 149.160, 87.857], ["M9", 149.160, 109.258], ["M9", 149.160, 130.660], ["M9", 142.760, 2.251], ["M9", 142.760, 23.652], ["M9", 142.760, 45.054], ["M9", 142.760, 66.456], ["M9", 142.760, 87.857], ["M9", 142.760, 109.258], ["M9", 142.760, 130.660], ["M9", 136.360, 2.251], ["M9", 136.360, 23.652], ["M9", 136.360, 45.054], ["M9", 136.360, 66.456], ["M9", 136.360, 87.857], ["M9", 136.360, 109.258], ["M9", 136.360, 130.660], ["M9", 129.960, 2.251], ["M9", 129.960, 23.652], ["M9", 129.960, 45.054], ["M9", 129.960, 66.456], ["M9", 129.960, 87.857], ["M9", 129.960, 109.258], ["M9", 129.960, 130.660], ["M9", 123.560, 2.251], ["M9", 123.560, 23.652], ["M9", 123.560, 45.054], ["M9", 123.560, 66.456], ["M9", 123.560, 87.857], ["M9", 123.560, 109.258], ["M9", 123.560, 130.660], ["M9", 117.160, 2.251], ["M9", 117.160, 23.652], ["M9", 117.160, 45.054], ["M9", 117.160, 66.456], ["M9", 117.160, 87.857], ["M9", 117.160, 109.258], ["M9", 117.160, 130.660], ["M9", 110.760, 2.251], ["M9", 110.760, 23.652], ["M9", 110.760, 45.054], ["M9", 110.760, 66.456], ["M9", 110.760, 87.857], ["M9", 110.760, 109.258], ["M9", 110.760, 130.660], ["M9", 104.360, 2.251], ["M9", 104.360, 23.652], ["M9", 104.360, 45.054], ["M9", 104.360, 66.456], ["M9", 104.360, 87.857], ["M9", 104.360, 109.258], ["M9", 104.360, 130.660], ["M9", 97.960, 2.251], ["M9", 97.960, 23.652], ["M9", 97.960, 45.054], ["M9", 97.960, 66.456], ["M9", 97.960, 87.857], ["M9", 97.960, 109.258], ["M9", 97.960, 130.660], ["M9", 91.560, 2.251], ["M9", 91.560, 23.652], ["M9", 91.560, 45.054], ["M9", 91.560, 66.456], ["M9", 91.560, 87.857], ["M9", 91.560, 109.258], ["M9", 91.560, 130.660], ["M9", 85.160, 2.251], ["M9", 85.160, 23.652], ["M9", 85.160, 45.054], ["M9", 85.160, 66.456], ["M9", 85.160, 87.857], ["M9", 85.160, 109.258], ["M9", 85.160, 130.660], ["M9", 78.760, 2.251], ["M9", 78.760, 23.652], ["M9", 78.760, 45.054], ["M9", 78.760, 66.456], ["M9", 78.760, 87.857], ["M9", 78.760, 109.258], ["M9", 78.760, 130.660], ["M9", 72.360, 2.251], ["M9", 72.360, 23.652], ["M9", 72.360, 45.054], ["M9", 72.360, 66.456], ["M9", 72.360, 87.857], ["M9", 72.360, 109.258], ["M9", 72.360, 130.660], ["M9", 65.960, 2.251], ["M9", 65.960, 23.652], ["M9", 65.960, 45.054], ["M9", 65.960, 66.456], ["M9", 65.960, 87.857], ["M9", 65.960, 109.258], ["M9", 65.960, 130.660], ["M9", 59.560, 2.251], ["M9", 59.560, 23.652], ["M9", 59.560, 45.054], ["M9", 59.560, 66.456], ["M9", 59.560, 87.857], ["M9", 59.560, 109.258], ["M9", 59.560, 130.660], ["M9", 53.160, 2.251], ["M9", 53.160, 23.652], ["M9", 53.160, 45.054], ["M9", 53.160, 66.456], ["M9", 53.160, 87.857], ["M9", 53.160, 109.258], ["M9", 53.160, 130.660], ["M9", 46.760, 2.251], ["M9", 46.760, 23.652], ["M9", 46.760, 45.054], ["M9", 46.760, 66.456], ["M9", 46.760, 87.857], ["M9", 46.760, 109.258], ["M9", 46.760, 130.660], ["M9", 40.360, 2.251], ["M9", 40.360, 23.652], ["M9", 40.360, 45.054], ["M9", 40.360, 66.456], ["M9", 40.360, 87.857], ["M9", 40.360, 109.258], ["M9", 40.360, 130.660], ["M9", 33.960, 2.251], ["M9", 33.960, 23.652], ["M9", 33.960, 45.054], ["M9", 33.960, 66.456], ["M9", 33.960, 87.857], ["M9", 33.960, 109.258], ["M9", 33.960, 130.660], ["M9", 27.560, 2.251], ["M9", 27.560, 23.652], ["M9", 27.560, 45.054], ["M9", 27.560, 66.456], ["M9", 27.560, 87.857], ["M9", 27.560, 109.258], ["M9", 27.560, 130.660], ["M9", 21.160, 2.251], ["M9", 21.160, 23.652], ["M9", 21.160, 45.054], ["M9", 21.160, 66.456], ["M9", 21.160, 87.857], ["M9", 21.160, 109.258], ["M9", 21.160, 130.660], ["M9", 14.760, 2.251], ["M9", 14.760, 23.652], ["M9", 14.760, 45.054], ["M9", 14.760, 66.456], ["M9", 14.760, 87.857], ["M9", 14.760, 109.258], ["M9", 14.760, 130.660], ["M9", 8.360, 2.251], ["M9", 8.360, 23.652], ["M9", 8.360, 45.054], ["M9", 8.360, 66.456], ["M9", 8.360, 87.857], ["M9", 8.360, 109.258], ["M9", 8.360, 130.660]]
sources.VSS = [["M9", 203.560, 2.251], ["M9", 203.560, 23.596], ["M9", 203.560, 44.940], ["M9", 203.560, 66.285], ["M9", 203.560, 87.630], ["M9", 203.560, 108.974], ["M9", 203.560, 130.319], ["M9", 197.160, 2.251], ["M9", 197.160, 23.596], ["M9", 197.160, 44.940], ["M9", 197.160, 66.285], ["M9", 197.160, 87.630], ["M9", 197.160, 108.974], ["M9", 197.160, 130.319], ["M9", 190.760, 2.251], ["M9", 190.760, 23.596], ["M9", 190.760, 44.940], ["M9", 190.760, 66.285], ["M9", 190.760, 87.630], ["M9", 190.760, 108.974], ["M9", 190.760, 130.319], ["M9", 184.360, 2.251], ["M9", 184.360, 23.596], ["M9", 184.360, 44.940], ["M9", 184.360, 66.285], ["M9", 184.360, 87.630], ["M9", 184.360, 108.974], ["M9", 184.360, 130.319], ["M9", 177.960, 2.251], ["M9", 177.960, 23.596], ["M9", 177.960, 44.940], ["M9", 177.960, 66.285], ["M9", 177.960, 87.630], ["M9", 177.960, 108.974], ["M9", 177.960, 130.319], ["M9", 171.560, 2.251], ["M9", 171.560, 23.596], ["M9", 171.560, 44.940], ["M9", 171.560, 66.285], ["M9", 171.560, 87.630], ["M9", 171.560, 108.974], ["M9", 171.560, 130.319], ["M9", 165.160, 2.251], ["M9", 165.160, 23.596], ["M9", 165.160, 44.940], ["M9", 165.160, 66.285], ["M9", 165.160, 87.630], ["M9", 165.160, 108.974], ["M9", 165.160, 130.319], ["M9", 158.760, 2.251], ["M9", 158.760, 23.596], ["M9", 158.760, 44.940], ["M9", 158.760, 66.285], ["M9", 158.760, 87.630], ["M9", 158.760, 108.974], ["M9", 158.760, 130.319], ["M9", 152.360, 2.251], ["M9", 152.360, 23.596], ["M9", 152.360, 44.940], ["M9", 152.360, 66.285], ["M9", 152.360, 87.630], ["M9", 152.360, 108.974], ["M9", 152.360, 130.319], ["M9", 145.960, 2.251], ["M9", 145.960, 23.596], ["M9", 145.960, 44.940], ["M9", 145.960, 66.285], ["M9", 145.960, 87.630], ["M9", 145.960, 108.974], ["M9", 145.960, 130.319], ["M9", 139.560, 2.251], ["M9", 139.560, 23.596], ["M9", 139.560, 44.940], ["M9", 139.560, 66.285], ["M9", 139.560, 87.630], ["M9", 139.560, 108.974], ["M9", 139.560, 130.319], ["M9", 133.160, 2.251], ["M9", 133.160, 23.596], ["M9", 133.160, 44.940], ["M9", 133.160, 66.285], ["M9", 133.160, 87.630], ["M9", 133.160, 108.974], ["M9", 133.160, 130.319], ["M9", 126.760, 2.251], ["M9", 126.760, 23.596], ["M9", 126.760, 44.940], ["M9", 126.760, 66.285], ["M9", 126.760, 87.630], ["M9", 126.760, 108.974], ["M9", 126.760, 130.319], ["M9", 120.360, 2.251], ["M9", 120.360, 23.596], ["M9", 120.360, 44.940], ["M9", 120.360, 66.285], ["M9", 120.360, 87.630], ["M9", 120.360, 108.974], ["M9", 120.360, 130.319], ["M9", 113.960, 2.251], ["M9", 113.960, 23.596], ["M9", 113.960, 44.940], ["M9", 113.960, 66.285], ["M9", 113.960, 87.630], ["M9", 113.960, 108.974], ["M9", 113.960, 130.319], ["M9", 107.560, 2.251], ["M9", 107.560, 23.596], ["M9", 107.560, 44.940], ["M9", 107.560, 66.285], ["M9", 107.560, 87.630], ["M9", 107.560, 108.974], ["M9", 107.560, 130.319], ["M9", 101.160, 2.251], ["M9", 101.160, 23.596], ["M9", 101.160, 44.940], ["M9", 101.160, 66.285], ["M9", 101.160, 87.630], ["M9", 101.160, 108.974], ["M9", 101.160, 130.319], ["M9", 94.760, 2.251], ["M9", 94.760, 23.596], ["M9", 94.760, 44.940], ["M9", 94.760, 66.285], ["M9", 94.760, 87.630], ["M9", 94.760, 108.974], ["M9", 94.760, 130.319], ["M9", 88.360, 2.251], ["M9", 88.360, 23.596], ["M9", 88.360, 44.940], ["M9", 88.360, 66.285], ["M9", 88.360, 87.630], ["M9", 88.360, 108.974], ["M9", 88.360, 130.319], ["M9", 81.960, 2.251], ["M9", 81.960, 23.596], ["M9", 81.960, 44.940], ["M9", 81.960, 66.285], ["M9", 81.960, 87.630], ["M9", 81.960, 108.974], ["M9", 81.960, 130.319], ["M9", 75.560, 2.251], ["M9", 75.560, 23.596], ["M9", 75.560, 44.940], ["M9", 75.560, 66.285], ["M9", 75.560, 87.630], ["M9", 75.560, 108.974], ["M9", 75.560, 130.319], ["M9", 69.160, 2.251], ["M9", 69.160, 23.596], ["M9", 69.160, 44.940], ["M9", 69.160, 66.285], ["M9", 69.160, 87.630], ["M9", 69.160, 108.974], ["M9", 69.160, 130.319], ["M9", 62.760, 2.251], ["M9", 62.760, 23.596], ["M9", 62.760, 44.940], ["M9", 62.760, 66.285], ["M9", 62.760, 87.630], ["M9", 62.760, 108.974], ["M9", 62.760, 130.319], ["M9", 56.360, 2.251], ["M9", 56.360, 23.596], ["M9", 56.360, 44.940], ["M9", 56.360, 66.285], ["M9", 56.360, 87.630], ["M9", 56.360, 108.974], ["M9", 56.360, 130.319], ["M9", 49.960, 2.251], ["M9", 49.960, 23.596], ["M9", 49.960, 44.940], ["M9", 49.960, 66.285], ["M9", 49.960, 87.630], ["M9", 49.960, 108.974], ["M9", 49.960, 130.319], ["M9", 43.560, 2.251], ["M9", 43.560, 23.596], ["M9", 43.560, 44.940], ["M9", 43.560, 66.285], ["M9", 43.560, 87.630], ["M9", 43.560, 108.974], ["M9", 43.560, 130.319], ["M9", 37.160, 2.251], ["M9", 37.160, 23.596], ["M9", 37.160, 44.940], ["M9", 37.160, 66.285], ["M9", 37.160, 87.630], ["M9", 37.160, 108.974], ["M9", 37.160, 130.319], ["M9", 30.760, 2.251], ["M9", 30.760, 23.596], ["M9", 30.760, 44.940], ["M9", 30.760, 66.285], ["M9", 30.760, 87.630], ["M9", 30.760, 108.974], ["M9", 30.760, 130.319], ["M9", 24.360, 2.251], ["M9", 24.360, 23.596], ["M9", 24.360, 44.940], ["M9", 24.360, 66.285], ["M9", 24.360, 87.630], ["M9", 24.360, 108.974], ["M9", 24.360, 130.319], ["M9", 17.960, 2.251], ["M9", 17.960, 23.596], ["M9", 17.960, 44.940], ["M9", 17.960, 66.285], ["M9", 17.960, 87.630], ["M9", 17.960, 108.974], ["M9", 17.960, 130.319], ["M9", 11.560, 2.251], ["M9", 11.560, 23.596], ["M9", 11.560, 44.940], ["M9", 11.560, 66.285], ["M9", 11.560, 87.630], ["M9", 11.560, 108.974], ["M9", 11.560, 130.319], ["M9", 5.160, 2.251], ["M9", 5.160, 23.596], ["M9", 5.160, 44.940], ["M9", 5.160, 66.285], ["M9", 5.160, 87.630], ["M9", 5.160, 108.974], ["M9", 5.160, 130.319]]
