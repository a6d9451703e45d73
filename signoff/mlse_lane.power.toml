# feed points on the M5 straps, written by make lane-power-sources
[power]
mode = "func"
sources.VDD = [
  ["M5", 144.876, 98.825],
  ["M5", 144.876, 108.390],
  ["M5", 144.876, 117.955],
  ["M5", 142.284, 3.175],
  ["M5", 142.284, 12.740],
  ["M5", 142.284, 22.305],
  ["M5", 142.284, 31.870],
  ["M5", 142.284, 41.435],
  ["M5", 142.284, 51.000],
  ["M5", 142.284, 60.565],
  ["M5", 142.284, 70.130],
  ["M5", 142.284, 79.695],
  ["M5", 142.284, 89.260],
  ["M5", 142.284, 98.825],
  ["M5", 142.284, 108.390],
  ["M5", 142.284, 117.955],
  ["M5", 138.252, 3.175],
  ["M5", 138.252, 12.740],
  ["M5", 138.252, 22.305],
  ["M5", 138.252, 31.870],
  ["M5", 138.252, 41.435],
  ["M5", 138.252, 51.000],
  ["M5", 138.252, 60.565],
  ["M5", 138.252, 70.130],
  ["M5", 138.252, 79.695],
  ["M5", 138.252, 89.260],
  ["M5", 138.252, 98.825],
  ["M5", 138.252, 108.390],
  ["M5", 138.252, 117.955],
  ["M5", 134.220, 3.175],
  ["M5", 134.220, 12.740],
  ["M5", 134.220, 22.305],
  ["M5", 134.220, 31.870],
  ["M5", 134.220, 41.435],
  ["M5", 134.220, 51.000],
  ["M5", 134.220, 60.565],
  ["M5", 134.220, 70.130],
  ["M5", 134.220, 79.695],
  ["M5", 134.220, 89.260],
  ["M5", 134.220, 98.825],
  ["M5", 134.220, 108.390],
  ["M5", 134.220, 117.955],
  ["M5", 130.188, 3.175],
  ["M5", 130.188, 12.740],
  ["M5", 130.188, 22.305],
  ["M5", 130.188, 31.870],
  ["M5", 130.188, 41.435],
  ["M5", 130.188, 51.000],
  ["M5", 130.188, 60.565],
  ["M5", 130.188, 70.130],
  ["M5", 130.188, 79.695],
  ["M5", 130.188, 89.260],
  ["M5", 130.188, 98.825],
  ["M5", 130.188, 108.390],
  ["M5", 130.188, 117.955],
  ["M5", 126.156, 3.175],
  ["M5", 126.156, 12.740],
  ["M5", 126.156, 22.305],
  ["M5", 126.156, 31.870],
  ["M5", 126.156, 41.435],
  ["M5", 126.156, 51.000],
  ["M5", 126.156, 60.565],
  ["M5", 126.156, 70.130],
  ["M5", 126.156, 79.695],
  ["M5", 126.156, 89.260],
  ["M5", 126.156, 98.825],
  ["M5", 126.156, 108.390],
  ["M5", 126.156, 117.955],
  ["M5", 122.124, 3.175],
  ["M5", 122.124, 12.740],
  ["M5", 122.124, 22.305],
  ["M5", 122.124, 31.870],
  ["M5", 122.124, 41.435],
  ["M5", 122.124, 51.000],
  ["M5", 122.124, 60.565],
  ["M5", 122.124, 70.130],
  ["M5", 122.124, 79.695],
  ["M5", 122.124, 89.260],
  ["M5", 122.124, 98.825],
  ["M5", 122.124, 108.390],
  ["M5", 122.124, 117.955],
  ["M5", 118.092, 3.175],
  ["M5", 118.092, 12.740],
  ["M5", 118.092, 22.305],
  ["M5", 118.092, 31.870],
  ["M5", 118.092, 41.435],
  ["M5", 118.092, 51.000],
  ["M5", 118.092, 60.565],
  ["M5", 118.092, 70.130],
  ["M5", 118.092, 79.695],
  ["M5", 118.092, 89.260],
  ["M5", 118.092, 98.825],
  ["M5", 118.092, 108.390],
  ["M5", 118.092, 117.955],
  ["M5", 114.060, 3.175],
  ["M5", 114.060, 12.740],
  ["M5", 114.060, 22.305],
  ["M5", 114.060, 31.870],
  ["M5", 114.060, 41.435],
  ["M5", 114.060, 51.000],
  ["M5", 114.060, 60.565],
  ["M5", 114.060, 70.130],
  ["M5", 114.060, 79.695],
  ["M5", 114.060, 89.260],
  ["M5", 114.060, 98.825],
  ["M5", 114.060, 108.390],
  ["M5", 114.060, 117.955],
  ["M5", 110.028, 3.175],
  ["M5", 110.028, 12.740],
  ["M5", 110.028, 22.305],
  ["M5", 110.028, 31.870],
  ["M5", 110.028, 41.435],
  ["M5", 110.028, 51.000],
  ["M5", 110.028, 60.565],
  ["M5", 110.028, 70.130],
  ["M5", 110.028, 79.695],
  ["M5", 110.028, 89.260],
  ["M5", 110.028, 98.825],
  ["M5", 110.028, 108.390],
  ["M5", 110.028, 117.955],
  ["M5", 105.996, 3.175],
  ["M5", 105.996, 12.740],
  ["M5", 105.996, 22.305],
  ["M5", 105.996, 31.870],
  ["M5", 105.996, 41.435],
  ["M5", 105.996, 51.000],
  ["M5", 105.996, 60.565],
  ["M5", 105.996, 70.130],
  ["M5", 105.996, 79.695],
  ["M5", 105.996, 89.260],
  ["M5", 105.996, 98.825],
  ["M5", 105.996, 108.390],
  ["M5", 105.996, 117.955],
  ["M5", 101.964, 3.175],
  ["M5", 101.964, 12.740],
  ["M5", 101.964, 22.305],
  ["M5", 101.964, 31.870],
  ["M5", 101.964, 41.435],
  ["M5", 101.964, 51.000],
  ["M5", 101.964, 60.565],
  ["M5", 101.964, 70.130],
  ["M5", 101.964, 79.695],
  ["M5", 101.964, 89.260],
  ["M5", 101.964, 98.825],
  ["M5", 101.964, 108.390],
  ["M5", 101.964, 117.955],
  ["M5", 97.932, 3.175],
  ["M5", 97.932, 12.740],
  ["M5", 97.932, 22.305],
  ["M5", 97.932, 31.870],
  ["M5", 97.932, 41.435],
  ["M5", 97.932, 51.000],
  ["M5", 97.932, 60.565],
  ["M5", 97.932, 70.130],
  ["M5", 97.932, 79.695],
  ["M5", 97.932, 89.260],
  ["M5", 97.932, 98.825],
  ["M5", 97.932, 108.390],
  ["M5", 97.932, 117.955],
  ["M5", 93.900, 3.175],
  ["M5", 93.900, 12.740],
  ["M5", 93.900, 22.305],
  ["M5", 93.900, 31.870],
  ["M5", 93.900, 41.435],
  ["M5", 93.900, 51.000],
  ["M5", 93.900, 60.565],
  ["M5", 93.900, 70.130],
  ["M5", 93.900, 79.695],
  ["M5", 93.900, 89.260],
  ["M5", 93.900, 98.825],
  ["M5", 93.900, 108.390],
  ["M5", 93.900, 117.955],
  ["M5", 89.868, 3.175],
  ["M5", 89.868, 12.740],
  ["M5", 89.868, 22.305],
  ["M5", 89.868, 31.870],
  ["M5", 89.868, 41.435],
  ["M5", 89.868, 51.000],
  ["M5", 89.868, 60.565],
  ["M5", 89.868, 70.130],
  ["M5", 89.868, 79.695],
  ["M5", 89.868, 89.260],
  ["M5", 89.868, 98.825],
  ["M5", 89.868, 108.390],
  ["M5", 89.868, 117.955],
  ["M5", 85.836, 3.175],
  ["M5", 85.836, 12.740],
  ["M5", 85.836, 22.305],
  ["M5", 85.836, 31.870],
  ["M5", 85.836, 41.435],
  ["M5", 85.836, 51.000],
  ["M5", 85.836, 60.565],
  ["M5", 85.836, 70.130],
  ["M5", 85.836, 79.695],
  ["M5", 85.836, 89.260],
  ["M5", 85.836, 98.825],
  ["M5", 85.836, 108.390],
  ["M5", 85.836, 117.955],
  ["M5", 81.804, 3.175],
  ["M5", 81.804, 12.740],
  ["M5", 81.804, 22.305],
  ["M5", 81.804, 31.870],
  ["M5", 81.804, 41.435],
  ["M5", 81.804, 51.000],
  ["M5", 81.804, 60.565],
  ["M5", 81.804, 70.130],
  ["M5", 81.804, 79.695],
  ["M5", 81.804, 89.260],
  ["M5", 81.804, 98.825],
  ["M5", 81.804, 108.390],
  ["M5", 81.804, 117.955],
  ["M5", 77.772, 3.175],
  ["M5", 77.772, 12.740],
  ["M5", 77.772, 22.305],
  ["M5", 77.772, 31.870],
  ["M5", 77.772, 41.435],
  ["M5", 77.772, 51.000],
  ["M5", 77.772, 60.565],
  ["M5", 77.772, 70.130],
  ["M5", 77.772, 79.695],
  ["M5", 77.772, 89.260],
  ["M5", 77.772, 98.825],
  ["M5", 77.772, 108.390],
  ["M5", 77.772, 117.955],
  ["M5", 73.740, 3.175],
  ["M5", 73.740, 12.740],
  ["M5", 73.740, 22.305],
  ["M5", 73.740, 31.870],
  ["M5", 73.740, 41.435],
  ["M5", 73.740, 51.000],
  ["M5", 73.740, 60.565],
  ["M5", 73.740, 70.130],
  ["M5", 73.740, 79.695],
  ["M5", 73.740, 89.260],
  ["M5", 73.740, 98.825],
  ["M5", 73.740, 108.390],
  ["M5", 73.740, 117.955],
  ["M5", 69.708, 3.175],
  ["M5", 69.708, 12.740],
  ["M5", 69.708, 22.305],
  ["M5", 69.708, 31.870],
  ["M5", 69.708, 41.435],
  ["M5", 69.708, 51.000],
  ["M5", 69.708, 60.565],
  ["M5", 69.708, 70.130],
  ["M5", 69.708, 79.695],
  ["M5", 69.708, 89.260],
  ["M5", 69.708, 98.825],
  ["M5", 69.708, 108.390],
  ["M5", 69.708, 117.955],
  ["M5", 65.676, 3.175],
  ["M5", 65.676, 12.740],
  ["M5", 65.676, 22.305],
  ["M5", 65.676, 31.870],
  ["M5", 65.676, 41.435],
  ["M5", 65.676, 51.000],
  ["M5", 65.676, 60.565],
  ["M5", 65.676, 70.130],
  ["M5", 65.676, 79.695],
  ["M5", 65.676, 89.260],
  ["M5", 65.676, 98.825],
  ["M5", 65.676, 108.390],
  ["M5", 65.676, 117.955],
  ["M5", 61.644, 3.175],
  ["M5", 61.644, 12.740],
  ["M5", 61.644, 22.305],
  ["M5", 61.644, 31.870],
  ["M5", 61.644, 41.435],
  ["M5", 61.644, 51.000],
  ["M5", 61.644, 60.565],
  ["M5", 61.644, 70.130],
  ["M5", 61.644, 79.695],
  ["M5", 61.644, 89.260],
  ["M5", 61.644, 98.825],
  ["M5", 61.644, 108.390],
  ["M5", 61.644, 117.955],
  ["M5", 57.612, 3.175],
  ["M5", 57.612, 12.740],
  ["M5", 57.612, 22.305],
  ["M5", 57.612, 31.870],
  ["M5", 57.612, 41.435],
  ["M5", 57.612, 51.000],
  ["M5", 57.612, 60.565],
  ["M5", 57.612, 70.130],
  ["M5", 57.612, 79.695],
  ["M5", 57.612, 89.260],
  ["M5", 57.612, 98.825],
  ["M5", 57.612, 108.390],
  ["M5", 57.612, 117.955],
  ["M5", 53.580, 3.175],
  ["M5", 53.580, 12.740],
  ["M5", 53.580, 22.305],
  ["M5", 53.580, 31.870],
  ["M5", 53.580, 41.435],
  ["M5", 53.580, 51.000],
  ["M5", 53.580, 60.565],
  ["M5", 53.580, 70.130],
  ["M5", 53.580, 79.695],
  ["M5", 53.580, 89.260],
  ["M5", 53.580, 98.825],
  ["M5", 53.580, 108.390],
  ["M5", 53.580, 117.955],
  ["M5", 49.548, 3.175],
  ["M5", 49.548, 12.740],
  ["M5", 49.548, 22.305],
  ["M5", 49.548, 31.870],
  ["M5", 49.548, 41.435],
  ["M5", 49.548, 51.000],
  ["M5", 49.548, 60.565],
  ["M5", 49.548, 70.130],
  ["M5", 49.548, 79.695],
  ["M5", 49.548, 89.260],
  ["M5", 49.548, 98.825],
  ["M5", 49.548, 108.390],
  ["M5", 49.548, 117.955],
  ["M5", 45.516, 3.175],
  ["M5", 45.516, 12.740],
  ["M5", 45.516, 22.305],
  ["M5", 45.516, 31.870],
  ["M5", 45.516, 41.435],
  ["M5", 45.516, 51.000],
  ["M5", 45.516, 60.565],
  ["M5", 45.516, 70.130],
  ["M5", 45.516, 79.695],
  ["M5", 45.516, 89.260],
  ["M5", 45.516, 98.825],
  ["M5", 45.516, 108.390],
  ["M5", 45.516, 117.955],
  ["M5", 41.484, 3.175],
  ["M5", 41.484, 12.740],
  ["M5", 41.484, 22.305],
  ["M5", 41.484, 31.870],
  ["M5", 41.484, 41.435],
  ["M5", 41.484, 51.000],
  ["M5", 41.484, 60.565],
  ["M5", 41.484, 70.130],
  ["M5", 41.484, 79.695],
  ["M5", 41.484, 89.260],
  ["M5", 41.484, 98.825],
  ["M5", 41.484, 108.390],
  ["M5", 41.484, 117.955],
  ["M5", 37.452, 3.175],
  ["M5", 37.452, 12.740],
  ["M5", 37.452, 22.305],
  ["M5", 37.452, 31.870],
  ["M5", 37.452, 41.435],
  ["M5", 37.452, 51.000],
  ["M5", 37.452, 60.565],
  ["M5", 37.452, 70.130],
  ["M5", 37.452, 79.695],
  ["M5", 37.452, 89.260],
  ["M5", 37.452, 98.825],
  ["M5", 37.452, 108.390],
  ["M5", 37.452, 117.955],
  ["M5", 33.420, 3.175],
  ["M5", 33.420, 12.740],
  ["M5", 33.420, 22.305],
  ["M5", 33.420, 31.870],
  ["M5", 33.420, 41.435],
  ["M5", 33.420, 51.000],
  ["M5", 33.420, 60.565],
  ["M5", 33.420, 70.130],
  ["M5", 33.420, 79.695],
  ["M5", 33.420, 89.260],
  ["M5", 33.420, 98.825],
  ["M5", 33.420, 108.390],
  ["M5", 33.420, 117.955],
  ["M5", 29.388, 3.175],
  ["M5", 29.388, 12.740],
  ["M5", 29.388, 22.305],
  ["M5", 29.388, 31.870],
  ["M5", 29.388, 41.435],
  ["M5", 29.388, 51.000],
  ["M5", 29.388, 60.565],
  ["M5", 29.388, 70.130],
  ["M5", 29.388, 79.695],
  ["M5", 29.388, 89.260],
  ["M5", 29.388, 98.825],
  ["M5", 29.388, 108.390],
  ["M5", 29.388, 117.955],
  ["M5", 25.356, 3.175],
  ["M5", 25.356, 12.740],
  ["M5", 25.356, 22.305],
  ["M5", 25.356, 31.870],
  ["M5", 25.356, 41.435],
  ["M5", 25.356, 51.000],
  ["M5", 25.356, 60.565],
  ["M5", 25.356, 70.130],
  ["M5", 25.356, 79.695],
  ["M5", 25.356, 89.260],
  ["M5", 25.356, 98.825],
  ["M5", 25.356, 108.390],
  ["M5", 25.356, 117.955],
  ["M5", 21.324, 3.175],
  ["M5", 21.324, 12.740],
  ["M5", 21.324, 22.305],
  ["M5", 21.324, 31.870],
  ["M5", 21.324, 41.435],
  ["M5", 21.324, 51.000],
  ["M5", 21.324, 60.565],
  ["M5", 21.324, 70.130],
  ["M5", 21.324, 79.695],
  ["M5", 21.324, 89.260],
  ["M5", 21.324, 98.825],
  ["M5", 21.324, 108.390],
  ["M5", 21.324, 117.955],
  ["M5", 17.292, 3.175],
  ["M5", 17.292, 12.740],
  ["M5", 17.292, 22.305],
  ["M5", 17.292, 31.870],
  ["M5", 17.292, 41.435],
  ["M5", 17.292, 51.000],
  ["M5", 17.292, 60.565],
  ["M5", 17.292, 70.130],
  ["M5", 17.292, 79.695],
  ["M5", 17.292, 89.260],
  ["M5", 17.292, 98.825],
  ["M5", 17.292, 108.390],
  ["M5", 17.292, 117.955],
  ["M5", 13.260, 3.175],
  ["M5", 13.260, 12.740],
  ["M5", 13.260, 22.305],
  ["M5", 13.260, 31.870],
  ["M5", 13.260, 41.435],
  ["M5", 13.260, 51.000],
  ["M5", 13.260, 60.565],
  ["M5", 13.260, 70.130],
  ["M5", 13.260, 79.695],
  ["M5", 13.260, 89.260],
  ["M5", 13.260, 98.825],
  ["M5", 13.260, 108.390],
  ["M5", 13.260, 117.955],
  ["M5", 9.228, 3.175],
  ["M5", 9.228, 12.740],
  ["M5", 9.228, 22.305],
  ["M5", 9.228, 31.870],
  ["M5", 9.228, 41.435],
  ["M5", 9.228, 51.000],
  ["M5", 9.228, 60.565],
  ["M5", 9.228, 70.130],
  ["M5", 9.228, 79.695],
  ["M5", 9.228, 89.260],
  ["M5", 9.228, 98.825],
  ["M5", 9.228, 108.390],
  ["M5", 9.228, 117.955],
  ["M5", 5.196, 3.175],
  ["M5", 5.196, 12.740],
  ["M5", 5.196, 22.305],
  ["M5", 5.196, 31.870],
  ["M5", 5.196, 41.435],
  ["M5", 5.196, 51.000],
  ["M5", 5.196, 60.565],
  ["M5", 5.196, 70.130],
  ["M5", 5.196, 79.695],
  ["M5", 5.196, 89.260],
  ["M5", 5.196, 98.825],
  ["M5", 5.196, 108.390],
  ["M5", 5.196, 117.955],
]
sources.VSS = [
  ["M5", 130.668, 92.060],
  ["M5", 94.956, 92.060],
  ["M5", 144.300, 5.975],
  ["M5", 144.300, 15.540],
  ["M5", 144.300, 25.105],
  ["M5", 144.300, 34.670],
  ["M5", 144.300, 44.235],
  ["M5", 144.300, 53.800],
  ["M5", 144.300, 63.365],
  ["M5", 144.300, 72.930],
  ["M5", 144.300, 82.495],
  ["M5", 144.300, 92.060],
  ["M5", 144.300, 101.625],
  ["M5", 144.300, 111.190],
  ["M5", 144.300, 120.755],
  ["M5", 140.268, 5.975],
  ["M5", 140.268, 15.540],
  ["M5", 140.268, 25.105],
  ["M5", 140.268, 34.670],
  ["M5", 140.268, 44.235],
  ["M5", 140.268, 53.800],
  ["M5", 140.268, 63.365],
  ["M5", 140.268, 72.930],
  ["M5", 140.268, 82.495],
  ["M5", 140.268, 92.060],
  ["M5", 140.268, 101.625],
  ["M5", 140.268, 111.190],
  ["M5", 140.268, 120.755],
  ["M5", 136.236, 5.975],
  ["M5", 136.236, 15.540],
  ["M5", 136.236, 25.105],
  ["M5", 136.236, 34.670],
  ["M5", 136.236, 44.235],
  ["M5", 136.236, 53.800],
  ["M5", 136.236, 63.365],
  ["M5", 136.236, 72.930],
  ["M5", 136.236, 82.495],
  ["M5", 136.236, 92.060],
  ["M5", 136.236, 101.625],
  ["M5", 136.236, 111.190],
  ["M5", 136.236, 120.755],
  ["M5", 132.204, 5.975],
  ["M5", 132.204, 15.540],
  ["M5", 132.204, 25.105],
  ["M5", 132.204, 34.670],
  ["M5", 132.204, 44.235],
  ["M5", 132.204, 53.800],
  ["M5", 132.204, 63.365],
  ["M5", 132.204, 72.930],
  ["M5", 132.204, 82.495],
  ["M5", 132.204, 92.060],
  ["M5", 132.204, 101.625],
  ["M5", 132.204, 111.190],
  ["M5", 132.204, 120.755],
  ["M5", 128.172, 5.975],
  ["M5", 128.172, 15.540],
  ["M5", 128.172, 25.105],
  ["M5", 128.172, 34.670],
  ["M5", 128.172, 44.235],
  ["M5", 128.172, 53.800],
  ["M5", 128.172, 63.365],
  ["M5", 128.172, 72.930],
  ["M5", 128.172, 82.495],
  ["M5", 128.172, 92.060],
  ["M5", 128.172, 101.625],
  ["M5", 128.172, 111.190],
  ["M5", 128.172, 120.755],
  ["M5", 124.140, 5.975],
  ["M5", 124.140, 15.540],
  ["M5", 124.140, 25.105],
  ["M5", 124.140, 34.670],
  ["M5", 124.140, 44.235],
  ["M5", 124.140, 53.800],
  ["M5", 124.140, 63.365],
  ["M5", 124.140, 72.930],
  ["M5", 124.140, 82.495],
  ["M5", 124.140, 92.060],
  ["M5", 124.140, 101.625],
  ["M5", 124.140, 111.190],
  ["M5", 124.140, 120.755],
  ["M5", 120.108, 5.975],
  ["M5", 120.108, 15.540],
  ["M5", 120.108, 25.105],
  ["M5", 120.108, 34.670],
  ["M5", 120.108, 44.235],
  ["M5", 120.108, 53.800],
  ["M5", 120.108, 63.365],
  ["M5", 120.108, 72.930],
  ["M5", 120.108, 82.495],
  ["M5", 120.108, 92.060],
  ["M5", 120.108, 101.625],
  ["M5", 120.108, 111.190],
  ["M5", 120.108, 120.755],
  ["M5", 116.076, 5.975],
  ["M5", 116.076, 15.540],
  ["M5", 116.076, 25.105],
  ["M5", 116.076, 34.670],
  ["M5", 116.076, 44.235],
  ["M5", 116.076, 53.800],
  ["M5", 116.076, 63.365],
  ["M5", 116.076, 72.930],
  ["M5", 116.076, 82.495],
  ["M5", 116.076, 92.060],
  ["M5", 116.076, 101.625],
  ["M5", 116.076, 111.190],
  ["M5", 116.076, 120.755],
  ["M5", 112.044, 5.975],
  ["M5", 112.044, 15.540],
  ["M5", 112.044, 25.105],
  ["M5", 112.044, 34.670],
  ["M5", 112.044, 44.235],
  ["M5", 112.044, 53.800],
  ["M5", 112.044, 63.365],
  ["M5", 112.044, 72.930],
  ["M5", 112.044, 82.495],
  ["M5", 112.044, 92.060],
  ["M5", 112.044, 101.625],
  ["M5", 112.044, 111.190],
  ["M5", 112.044, 120.755],
  ["M5", 108.012, 5.975],
  ["M5", 108.012, 15.540],
  ["M5", 108.012, 25.105],
  ["M5", 108.012, 34.670],
  ["M5", 108.012, 44.235],
  ["M5", 108.012, 53.800],
  ["M5", 108.012, 63.365],
  ["M5", 108.012, 72.930],
  ["M5", 108.012, 82.495],
  ["M5", 108.012, 92.060],
  ["M5", 108.012, 101.625],
  ["M5", 108.012, 111.190],
  ["M5", 108.012, 120.755],
  ["M5", 103.980, 5.975],
  ["M5", 103.980, 15.540],
  ["M5", 103.980, 25.105],
  ["M5", 103.980, 34.670],
  ["M5", 103.980, 44.235],
  ["M5", 103.980, 53.800],
  ["M5", 103.980, 63.365],
  ["M5", 103.980, 72.930],
  ["M5", 103.980, 82.495],
  ["M5", 103.980, 92.060],
  ["M5", 103.980, 101.625],
  ["M5", 103.980, 111.190],
  ["M5", 103.980, 120.755],
  ["M5", 99.948, 5.975],
  ["M5", 99.948, 15.540],
  ["M5", 99.948, 25.105],
  ["M5", 99.948, 34.670],
  ["M5", 99.948, 44.235],
  ["M5", 99.948, 53.800],
  ["M5", 99.948, 63.365],
  ["M5", 99.948, 72.930],
  ["M5", 99.948, 82.495],
  ["M5", 99.948, 92.060],
  ["M5", 99.948, 101.625],
  ["M5", 99.948, 111.190],
  ["M5", 99.948, 120.755],
  ["M5", 95.916, 5.975],
  ["M5", 95.916, 15.540],
  ["M5", 95.916, 25.105],
  ["M5", 95.916, 34.670],
  ["M5", 95.916, 44.235],
  ["M5", 95.916, 53.800],
  ["M5", 95.916, 63.365],
  ["M5", 95.916, 72.930],
  ["M5", 95.916, 82.495],
  ["M5", 95.916, 92.060],
  ["M5", 95.916, 101.625],
  ["M5", 95.916, 111.190],
  ["M5", 95.916, 120.755],
  ["M5", 91.884, 5.975],
  ["M5", 91.884, 15.540],
  ["M5", 91.884, 25.105],
  ["M5", 91.884, 34.670],
  ["M5", 91.884, 44.235],
  ["M5", 91.884, 53.800],
  ["M5", 91.884, 63.365],
  ["M5", 91.884, 72.930],
  ["M5", 91.884, 82.495],
  ["M5", 91.884, 92.060],
  ["M5", 91.884, 101.625],
  ["M5", 91.884, 111.190],
  ["M5", 91.884, 120.755],
  ["M5", 87.852, 5.975],
  ["M5", 87.852, 15.540],
  ["M5", 87.852, 25.105],
  ["M5", 87.852, 34.670],
  ["M5", 87.852, 44.235],
  ["M5", 87.852, 53.800],
  ["M5", 87.852, 63.365],
  ["M5", 87.852, 72.930],
  ["M5", 87.852, 82.495],
  ["M5", 87.852, 92.060],
  ["M5", 87.852, 101.625],
  ["M5", 87.852, 111.190],
  ["M5", 87.852, 120.755],
  ["M5", 83.820, 5.975],
  ["M5", 83.820, 15.540],
  ["M5", 83.820, 25.105],
  ["M5", 83.820, 34.670],
  ["M5", 83.820, 44.235],
  ["M5", 83.820, 53.800],
  ["M5", 83.820, 63.365],
  ["M5", 83.820, 72.930],
  ["M5", 83.820, 82.495],
  ["M5", 83.820, 92.060],
  ["M5", 83.820, 101.625],
  ["M5", 83.820, 111.190],
  ["M5", 83.820, 120.755],
  ["M5", 79.788, 5.975],
  ["M5", 79.788, 15.540],
  ["M5", 79.788, 25.105],
  ["M5", 79.788, 34.670],
  ["M5", 79.788, 44.235],
  ["M5", 79.788, 53.800],
  ["M5", 79.788, 63.365],
  ["M5", 79.788, 72.930],
  ["M5", 79.788, 82.495],
  ["M5", 79.788, 92.060],
  ["M5", 79.788, 101.625],
  ["M5", 79.788, 111.190],
  ["M5", 79.788, 120.755],
  ["M5", 75.756, 5.975],
  ["M5", 75.756, 15.540],
  ["M5", 75.756, 25.105],
  ["M5", 75.756, 34.670],
  ["M5", 75.756, 44.235],
  ["M5", 75.756, 53.800],
  ["M5", 75.756, 63.365],
  ["M5", 75.756, 72.930],
  ["M5", 75.756, 82.495],
  ["M5", 75.756, 92.060],
  ["M5", 75.756, 101.625],
  ["M5", 75.756, 111.190],
  ["M5", 75.756, 120.755],
  ["M5", 71.724, 5.975],
  ["M5", 71.724, 15.540],
  ["M5", 71.724, 25.105],
  ["M5", 71.724, 34.670],
  ["M5", 71.724, 44.235],
  ["M5", 71.724, 53.800],
  ["M5", 71.724, 63.365],
  ["M5", 71.724, 72.930],
  ["M5", 71.724, 82.495],
  ["M5", 71.724, 92.060],
  ["M5", 71.724, 101.625],
  ["M5", 71.724, 111.190],
  ["M5", 71.724, 120.755],
  ["M5", 67.692, 5.975],
  ["M5", 67.692, 15.540],
  ["M5", 67.692, 25.105],
  ["M5", 67.692, 34.670],
  ["M5", 67.692, 44.235],
  ["M5", 67.692, 53.800],
  ["M5", 67.692, 63.365],
  ["M5", 67.692, 72.930],
  ["M5", 67.692, 82.495],
  ["M5", 67.692, 92.060],
  ["M5", 67.692, 101.625],
  ["M5", 67.692, 111.190],
  ["M5", 67.692, 120.755],
  ["M5", 63.660, 5.975],
  ["M5", 63.660, 15.540],
  ["M5", 63.660, 25.105],
  ["M5", 63.660, 34.670],
  ["M5", 63.660, 44.235],
  ["M5", 63.660, 53.800],
  ["M5", 63.660, 63.365],
  ["M5", 63.660, 72.930],
  ["M5", 63.660, 82.495],
  ["M5", 63.660, 92.060],
  ["M5", 63.660, 101.625],
  ["M5", 63.660, 111.190],
  ["M5", 63.660, 120.755],
  ["M5", 59.628, 5.975],
  ["M5", 59.628, 15.540],
  ["M5", 59.628, 25.105],
  ["M5", 59.628, 34.670],
  ["M5", 59.628, 44.235],
  ["M5", 59.628, 53.800],
  ["M5", 59.628, 63.365],
  ["M5", 59.628, 72.930],
  ["M5", 59.628, 82.495],
  ["M5", 59.628, 92.060],
  ["M5", 59.628, 101.625],
  ["M5", 59.628, 111.190],
  ["M5", 59.628, 120.755],
  ["M5", 55.596, 5.975],
  ["M5", 55.596, 15.540],
  ["M5", 55.596, 25.105],
  ["M5", 55.596, 34.670],
  ["M5", 55.596, 44.235],
  ["M5", 55.596, 53.800],
  ["M5", 55.596, 63.365],
  ["M5", 55.596, 72.930],
  ["M5", 55.596, 82.495],
  ["M5", 55.596, 92.060],
  ["M5", 55.596, 101.625],
  ["M5", 55.596, 111.190],
  ["M5", 55.596, 120.755],
  ["M5", 51.564, 5.975],
  ["M5", 51.564, 15.540],
  ["M5", 51.564, 25.105],
  ["M5", 51.564, 34.670],
  ["M5", 51.564, 44.235],
  ["M5", 51.564, 53.800],
  ["M5", 51.564, 63.365],
  ["M5", 51.564, 72.930],
  ["M5", 51.564, 82.495],
  ["M5", 51.564, 92.060],
  ["M5", 51.564, 101.625],
  ["M5", 51.564, 111.190],
  ["M5", 51.564, 120.755],
  ["M5", 47.532, 5.975],
  ["M5", 47.532, 15.540],
  ["M5", 47.532, 25.105],
  ["M5", 47.532, 34.670],
  ["M5", 47.532, 44.235],
  ["M5", 47.532, 53.800],
  ["M5", 47.532, 63.365],
  ["M5", 47.532, 72.930],
  ["M5", 47.532, 82.495],
  ["M5", 47.532, 92.060],
  ["M5", 47.532, 101.625],
  ["M5", 47.532, 111.190],
  ["M5", 47.532, 120.755],
  ["M5", 43.500, 5.975],
  ["M5", 43.500, 15.540],
  ["M5", 43.500, 25.105],
  ["M5", 43.500, 34.670],
  ["M5", 43.500, 44.235],
  ["M5", 43.500, 53.800],
  ["M5", 43.500, 63.365],
  ["M5", 43.500, 72.930],
  ["M5", 43.500, 82.495],
  ["M5", 43.500, 92.060],
  ["M5", 43.500, 101.625],
  ["M5", 43.500, 111.190],
  ["M5", 43.500, 120.755],
  ["M5", 39.468, 5.975],
  ["M5", 39.468, 15.540],
  ["M5", 39.468, 25.105],
  ["M5", 39.468, 34.670],
  ["M5", 39.468, 44.235],
  ["M5", 39.468, 53.800],
  ["M5", 39.468, 63.365],
  ["M5", 39.468, 72.930],
  ["M5", 39.468, 82.495],
  ["M5", 39.468, 92.060],
  ["M5", 39.468, 101.625],
  ["M5", 39.468, 111.190],
  ["M5", 39.468, 120.755],
  ["M5", 35.436, 5.975],
  ["M5", 35.436, 15.540],
  ["M5", 35.436, 25.105],
  ["M5", 35.436, 34.670],
  ["M5", 35.436, 44.235],
  ["M5", 35.436, 53.800],
  ["M5", 35.436, 63.365],
  ["M5", 35.436, 72.930],
  ["M5", 35.436, 82.495],
  ["M5", 35.436, 92.060],
  ["M5", 35.436, 101.625],
  ["M5", 35.436, 111.190],
  ["M5", 35.436, 120.755],
  ["M5", 31.404, 5.975],
  ["M5", 31.404, 15.540],
  ["M5", 31.404, 25.105],
  ["M5", 31.404, 34.670],
  ["M5", 31.404, 44.235],
  ["M5", 31.404, 53.800],
  ["M5", 31.404, 63.365],
  ["M5", 31.404, 72.930],
  ["M5", 31.404, 82.495],
  ["M5", 31.404, 92.060],
  ["M5", 31.404, 101.625],
  ["M5", 31.404, 111.190],
  ["M5", 31.404, 120.755],
  ["M5", 27.372, 5.975],
  ["M5", 27.372, 15.540],
  ["M5", 27.372, 25.105],
  ["M5", 27.372, 34.670],
  ["M5", 27.372, 44.235],
  ["M5", 27.372, 53.800],
  ["M5", 27.372, 63.365],
  ["M5", 27.372, 72.930],
  ["M5", 27.372, 82.495],
  ["M5", 27.372, 92.060],
  ["M5", 27.372, 101.625],
  ["M5", 27.372, 111.190],
  ["M5", 27.372, 120.755],
  ["M5", 23.340, 5.975],
  ["M5", 23.340, 15.540],
  ["M5", 23.340, 25.105],
  ["M5", 23.340, 34.670],
  ["M5", 23.340, 44.235],
  ["M5", 23.340, 53.800],
  ["M5", 23.340, 63.365],
  ["M5", 23.340, 72.930],
  ["M5", 23.340, 82.495],
  ["M5", 23.340, 92.060],
  ["M5", 23.340, 101.625],
  ["M5", 23.340, 111.190],
  ["M5", 23.340, 120.755],
  ["M5", 19.308, 5.975],
  ["M5", 19.308, 15.540],
  ["M5", 19.308, 25.105],
  ["M5", 19.308, 34.670],
  ["M5", 19.308, 44.235],
  ["M5", 19.308, 53.800],
  ["M5", 19.308, 63.365],
  ["M5", 19.308, 72.930],
  ["M5", 19.308, 82.495],
  ["M5", 19.308, 92.060],
  ["M5", 19.308, 101.625],
  ["M5", 19.308, 111.190],
  ["M5", 19.308, 120.755],
  ["M5", 15.276, 5.975],
  ["M5", 15.276, 15.540],
  ["M5", 15.276, 25.105],
  ["M5", 15.276, 34.670],
  ["M5", 15.276, 44.235],
  ["M5", 15.276, 53.800],
  ["M5", 15.276, 63.365],
  ["M5", 15.276, 72.930],
  ["M5", 15.276, 82.495],
  ["M5", 15.276, 92.060],
  ["M5", 15.276, 101.625],
  ["M5", 15.276, 111.190],
  ["M5", 15.276, 120.755],
  ["M5", 11.244, 5.975],
  ["M5", 11.244, 15.540],
  ["M5", 11.244, 25.105],
  ["M5", 11.244, 34.670],
  ["M5", 11.244, 44.235],
  ["M5", 11.244, 53.800],
  ["M5", 11.244, 63.365],
  ["M5", 11.244, 72.930],
  ["M5", 11.244, 82.495],
  ["M5", 11.244, 92.060],
  ["M5", 11.244, 101.625],
  ["M5", 11.244, 111.190],
  ["M5", 11.244, 120.755],
  ["M5", 7.212, 5.975],
  ["M5", 7.212, 15.540],
  ["M5", 7.212, 25.105],
  ["M5", 7.212, 34.670],
  ["M5", 7.212, 44.235],
  ["M5", 7.212, 53.800],
  ["M5", 7.212, 63.365],
  ["M5", 7.212, 72.930],
  ["M5", 7.212, 82.495],
  ["M5", 7.212, 92.060],
  ["M5", 7.212, 101.625],
  ["M5", 7.212, 111.190],
  ["M5", 7.212, 120.755],
  ["M5", 3.180, 5.975],
  ["M5", 3.180, 15.540],
  ["M5", 3.180, 25.105],
  ["M5", 3.180, 34.670],
  ["M5", 3.180, 44.235],
  ["M5", 3.180, 53.800],
  ["M5", 3.180, 63.365],
  ["M5", 3.180, 72.930],
  ["M5", 3.180, 82.495],
  ["M5", 3.180, 92.060],
  ["M5", 3.180, 101.625],
  ["M5", 3.180, 111.190],
  ["M5", 3.180, 120.755],
]
