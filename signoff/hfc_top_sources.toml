# Bump feed points on the M9 straps
# Written by flow/floorplan.py from the top's floorplan, and committed as signoff/hfc_top_sources.toml
[power]
sources.VDD = [["M9", 18.75, 20.0], ["M9", 18.75, 25.0], ["M9", 18.75, 30.0], ["M9", 23.75, 20.0], ["M9", 23.75, 25.0], ["M9", 23.75, 30.0], ["M9", 28.75, 20.0], ["M9", 28.75, 25.0], ["M9", 28.75, 30.0], ["M9", 33.75, 20.0], ["M9", 33.75, 25.0], ["M9", 33.75, 30.0], ["M9", 18.75, 120.0], ["M9", 18.75, 125.0], ["M9", 18.75, 130.0], ["M9", 23.75, 120.0], ["M9", 23.75, 125.0], ["M9", 23.75, 130.0], ["M9", 28.75, 120.0], ["M9", 28.75, 125.0], ["M9", 28.75, 130.0], ["M9", 33.75, 120.0], ["M9", 33.75, 125.0], ["M9", 33.75, 130.0], ["M9", 18.75, 220.0], ["M9", 18.75, 225.0], ["M9", 18.75, 230.0], ["M9", 23.75, 220.0], ["M9", 23.75, 225.0], ["M9", 23.75, 230.0], ["M9", 28.75, 220.0], ["M9", 28.75, 225.0], ["M9", 28.75, 230.0], ["M9", 33.75, 220.0], ["M9", 33.75, 225.0], ["M9", 33.75, 230.0], ["M9", 18.75, 320.0], ["M9", 18.75, 325.0], ["M9", 18.75, 330.0], ["M9", 23.75, 320.0], ["M9", 23.75, 325.0], ["M9", 23.75, 330.0], ["M9", 28.75, 320.0], ["M9", 28.75, 325.0], ["M9", 28.75, 330.0], ["M9", 33.75, 320.0], ["M9", 33.75, 325.0], ["M9", 33.75, 330.0], ["M9", 68.75, 70.0], ["M9", 68.75, 75.0], ["M9", 68.75, 80.0], ["M9", 73.75, 70.0], ["M9", 73.75, 75.0], ["M9", 73.75, 80.0], ["M9", 78.75, 70.0], ["M9", 78.75, 75.0], ["M9", 78.75, 80.0], ["M9", 83.75, 70.0], ["M9", 83.75, 75.0], ["M9", 83.75, 80.0], ["M9", 68.75, 170.0], ["M9", 68.75, 175.0], ["M9", 68.75, 180.0], ["M9", 73.75, 170.0], ["M9", 73.75, 175.0], ["M9", 73.75, 180.0], ["M9", 78.75, 170.0], ["M9", 78.75, 175.0], ["M9", 78.75, 180.0], ["M9", 83.75, 170.0], ["M9", 83.75, 175.0], ["M9", 83.75, 180.0], ["M9", 68.75, 270.0], ["M9", 68.75, 275.0], ["M9", 68.75, 280.0], ["M9", 73.75, 270.0], ["M9", 73.75, 275.0], ["M9", 73.75, 280.0], ["M9", 78.75, 270.0], ["M9", 78.75, 275.0], ["M9", 78.75, 280.0], ["M9", 83.75, 270.0], ["M9", 83.75, 275.0], ["M9", 83.75, 280.0], ["M9", 68.75, 370.0], ["M9", 68.75, 375.0], ["M9", 68.75, 380.0], ["M9", 73.75, 370.0], ["M9", 73.75, 375.0], ["M9", 73.75, 380.0], ["M9", 78.75, 370.0], ["M9", 78.75, 375.0], ["M9", 78.75, 380.0], ["M9", 83.75, 370.0], ["M9", 83.75, 375.0], ["M9", 83.75, 380.0], ["M9", 118.75, 20.0], ["M9", 118.75, 25.0], ["M9", 118.75, 30.0], ["M9", 123.75, 20.0], ["M9", 123.75, 25.0], ["M9", 123.75, 30.0], ["M9", 128.75, 20.0], ["M9", 128.75, 25.0], ["M9", 128.75, 30.0], ["M9", 133.75, 20.0], ["M9", 133.75, 25.0], ["M9", 133.75, 30.0], ["M9", 118.75, 120.0], ["M9", 118.75, 125.0], ["M9", 118.75, 130.0], ["M9", 123.75, 120.0], ["M9", 123.75, 125.0], ["M9", 123.75, 130.0], ["M9", 128.75, 120.0], ["M9", 128.75, 125.0], ["M9", 128.75, 130.0], ["M9", 133.75, 120.0], ["M9", 133.75, 125.0], ["M9", 133.75, 130.0], ["M9", 118.75, 220.0], ["M9", 118.75, 225.0], ["M9", 118.75, 230.0], ["M9", 123.75, 220.0], ["M9", 123.75, 225.0], ["M9", 123.75, 230.0], ["M9", 128.75, 220.0], ["M9", 128.75, 225.0], ["M9", 128.75, 230.0], ["M9", 133.75, 220.0], ["M9", 133.75, 225.0], ["M9", 133.75, 230.0], ["M9", 118.75, 320.0], ["M9", 118.75, 325.0], ["M9", 118.75, 330.0], ["M9", 123.75, 320.0], ["M9", 123.75, 325.0], ["M9", 123.75, 330.0], ["M9", 128.75, 320.0], ["M9", 128.75, 325.0], ["M9", 128.75, 330.0], ["M9", 133.75, 320.0], ["M9", 133.75, 325.0], ["M9", 133.75, 330.0], ["M9", 168.75, 70.0], ["M9", 168.75, 75.0], ["M9", 168.75, 80.0], ["M9", 173.75, 70.0], ["M9", 173.75, 75.0], ["M9", 173.75, 80.0], ["M9", 178.75, 70.0], ["M9", 178.75, 75.0], ["M9", 178.75, 80.0], ["M9", 183.75, 70.0], ["M9", 183.75, 75.0], ["M9", 183.75, 80.0], ["M9", 168.75, 170.0], ["M9", 168.75, 175.0], ["M9", 168.75, 180.0], ["M9", 173.75, 170.0], ["M9", 173.75, 175.0], ["M9", 173.75, 180.0], ["M9", 178.75, 170.0], ["M9", 178.75, 175.0], ["M9", 178.75, 180.0], ["M9", 183.75, 170.0], ["M9", 183.75, 175.0], ["M9", 183.75, 180.0], ["M9", 168.75, 270.0], ["M9", 168.75, 275.0], ["M9", 168.75, 280.0], ["M9", 173.75, 270.0], ["M9", 173.75, 275.0], ["M9", 173.75, 280.0], ["M9", 178.75, 270.0], ["M9", 178.75, 275.0], ["M9", 178.75, 280.0], ["M9", 183.75, 270.0], ["M9", 183.75, 275.0], ["M9", 183.75, 280.0], ["M9", 168.75, 370.0], ["M9", 168.75, 375.0], ["M9", 168.75, 380.0], ["M9", 173.75, 370.0], ["M9", 173.75, 375.0], ["M9", 173.75, 380.0], ["M9", 178.75, 370.0], ["M9", 178.75, 375.0], ["M9", 178.75, 380.0], ["M9", 183.75, 370.0], ["M9", 183.75, 375.0], ["M9", 183.75, 380.0], ["M9", 218.75, 20.0], ["M9", 218.75, 25.0], ["M9", 218.75, 30.0], ["M9", 223.75, 20.0], ["M9", 223.75, 25.0], ["M9", 223.75, 30.0], ["M9", 228.75, 20.0], ["M9", 228.75, 25.0], ["M9", 228.75, 30.0], ["M9", 233.75, 20.0], ["M9", 233.75, 25.0], ["M9", 233.75, 30.0], ["M9", 218.75, 120.0], ["M9", 218.75, 125.0], ["M9", 218.75, 130.0], ["M9", 223.75, 120.0], ["M9", 223.75, 125.0], ["M9", 223.75, 130.0], ["M9", 228.75, 120.0], ["M9", 228.75, 125.0], ["M9", 228.75, 130.0], ["M9", 233.75, 120.0], ["M9", 233.75, 125.0], ["M9", 233.75, 130.0], ["M9", 218.75, 220.0], ["M9", 218.75, 225.0], ["M9", 218.75, 230.0], ["M9", 223.75, 220.0], ["M9", 223.75, 225.0], ["M9", 223.75, 230.0], ["M9", 228.75, 220.0], ["M9", 228.75, 225.0], ["M9", 228.75, 230.0], ["M9", 233.75, 220.0], ["M9", 233.75, 225.0], ["M9", 233.75, 230.0], ["M9", 218.75, 320.0], ["M9", 218.75, 325.0], ["M9", 218.75, 330.0], ["M9", 223.75, 320.0], ["M9", 223.75, 325.0], ["M9", 223.75, 330.0], ["M9", 228.75, 320.0], ["M9", 228.75, 325.0], ["M9", 228.75, 330.0], ["M9", 233.75, 320.0], ["M9", 233.75, 325.0], ["M9", 233.75, 330.0]]
sources.VSS = [["M9", 21.25, 70.0], ["M9", 21.25, 75.0], ["M9", 21.25, 80.0], ["M9", 26.25, 70.0], ["M9", 26.25, 75.0], ["M9", 26.25, 80.0], ["M9", 31.25, 70.0], ["M9", 31.25, 75.0], ["M9", 31.25, 80.0], ["M9", 16.25, 70.0], ["M9", 16.25, 75.0], ["M9", 16.25, 80.0], ["M9", 21.25, 170.0], ["M9", 21.25, 175.0], ["M9", 21.25, 180.0], ["M9", 26.25, 170.0], ["M9", 26.25, 175.0], ["M9", 26.25, 180.0], ["M9", 31.25, 170.0], ["M9", 31.25, 175.0], ["M9", 31.25, 180.0], ["M9", 16.25, 170.0], ["M9", 16.25, 175.0], ["M9", 16.25, 180.0], ["M9", 21.25, 270.0], ["M9", 21.25, 275.0], ["M9", 21.25, 280.0], ["M9", 26.25, 270.0], ["M9", 26.25, 275.0], ["M9", 26.25, 280.0], ["M9", 31.25, 270.0], ["M9", 31.25, 275.0], ["M9", 31.25, 280.0], ["M9", 16.25, 270.0], ["M9", 16.25, 275.0], ["M9", 16.25, 280.0], ["M9", 21.25, 370.0], ["M9", 21.25, 375.0], ["M9", 21.25, 380.0], ["M9", 26.25, 370.0], ["M9", 26.25, 375.0], ["M9", 26.25, 380.0], ["M9", 31.25, 370.0], ["M9", 31.25, 375.0], ["M9", 31.25, 380.0], ["M9", 16.25, 370.0], ["M9", 16.25, 375.0], ["M9", 16.25, 380.0], ["M9", 71.25, 20.0], ["M9", 71.25, 25.0], ["M9", 71.25, 30.0], ["M9", 76.25, 20.0], ["M9", 76.25, 25.0], ["M9", 76.25, 30.0], ["M9", 81.25, 20.0], ["M9", 81.25, 25.0], ["M9", 81.25, 30.0], ["M9", 66.25, 20.0], ["M9", 66.25, 25.0], ["M9", 66.25, 30.0], ["M9", 71.25, 120.0], ["M9", 71.25, 125.0], ["M9", 71.25, 130.0], ["M9", 76.25, 120.0], ["M9", 76.25, 125.0], ["M9", 76.25, 130.0], ["M9", 81.25, 120.0], ["M9", 81.25, 125.0], ["M9", 81.25, 130.0], ["M9", 66.25, 120.0], ["M9", 66.25, 125.0], ["M9", 66.25, 130.0], ["M9", 71.25, 220.0], ["M9", 71.25, 225.0], ["M9", 71.25, 230.0], ["M9", 76.25, 220.0], ["M9", 76.25, 225.0], ["M9", 76.25, 230.0], ["M9", 81.25, 220.0], ["M9", 81.25, 225.0], ["M9", 81.25, 230.0], ["M9", 66.25, 220.0], ["M9", 66.25, 225.0], ["M9", 66.25, 230.0], ["M9", 71.25, 320.0], ["M9", 71.25, 325.0], ["M9", 71.25, 330.0], ["M9", 76.25, 320.0], ["M9", 76.25, 325.0], ["M9", 76.25, 330.0], ["M9", 81.25, 320.0], ["M9", 81.25, 325.0], ["M9", 81.25, 330.0], ["M9", 66.25, 320.0], ["M9", 66.25, 325.0], ["M9", 66.25, 330.0], ["M9", 121.25, 70.0], ["M9", 121.25, 75.0], ["M9", 121.25, 80.0], ["M9", 126.25, 70.0], ["M9", 126.25, 75.0], ["M9", 126.25, 80.0], ["M9", 131.25, 70.0], ["M9", 131.25, 75.0], ["M9", 131.25, 80.0], ["M9", 116.25, 70.0], ["M9", 116.25, 75.0], ["M9", 116.25, 80.0], ["M9", 121.25, 170.0], ["M9", 121.25, 175.0], ["M9", 121.25, 180.0], ["M9", 126.25, 170.0], ["M9", 126.25, 175.0], ["M9", 126.25, 180.0], ["M9", 131.25, 170.0], ["M9", 131.25, 175.0], ["M9", 131.25, 180.0], ["M9", 116.25, 170.0], ["M9", 116.25, 175.0], ["M9", 116.25, 180.0], ["M9", 121.25, 270.0], ["M9", 121.25, 275.0], ["M9", 121.25, 280.0], ["M9", 126.25, 270.0], ["M9", 126.25, 275.0], ["M9", 126.25, 280.0], ["M9", 131.25, 270.0], ["M9", 131.25, 275.0], ["M9", 131.25, 280.0], ["M9", 116.25, 270.0], ["M9", 116.25, 275.0], ["M9", 116.25, 280.0], ["M9", 121.25, 370.0], ["M9", 121.25, 375.0], ["M9", 121.25, 380.0], ["M9", 126.25, 370.0], ["M9", 126.25, 375.0], ["M9", 126.25, 380.0], ["M9", 131.25, 370.0], ["M9", 131.25, 375.0], ["M9", 131.25, 380.0], ["M9", 116.25, 370.0], ["M9", 116.25, 375.0], ["M9", 116.25, 380.0], ["M9", 171.25, 20.0], ["M9", 171.25, 25.0], ["M9", 171.25, 30.0], ["M9", 176.25, 20.0], ["M9", 176.25, 25.0], ["M9", 176.25, 30.0], ["M9", 181.25, 20.0], ["M9", 181.25, 25.0], ["M9", 181.25, 30.0], ["M9", 166.25, 20.0], ["M9", 166.25, 25.0], ["M9", 166.25, 30.0], ["M9", 171.25, 120.0], ["M9", 171.25, 125.0], ["M9", 171.25, 130.0], ["M9", 176.25, 120.0], ["M9", 176.25, 125.0], ["M9", 176.25, 130.0], ["M9", 181.25, 120.0], ["M9", 181.25, 125.0], ["M9", 181.25, 130.0], ["M9", 166.25, 120.0], ["M9", 166.25, 125.0], ["M9", 166.25, 130.0], ["M9", 171.25, 220.0], ["M9", 171.25, 225.0], ["M9", 171.25, 230.0], ["M9", 176.25, 220.0], ["M9", 176.25, 225.0], ["M9", 176.25, 230.0], ["M9", 181.25, 220.0], ["M9", 181.25, 225.0], ["M9", 181.25, 230.0], ["M9", 166.25, 220.0], ["M9", 166.25, 225.0], ["M9", 166.25, 230.0], ["M9", 171.25, 320.0], ["M9", 171.25, 325.0], ["M9", 171.25, 330.0], ["M9", 176.25, 320.0], ["M9", 176.25, 325.0], ["M9", 176.25, 330.0], ["M9", 181.25, 320.0], ["M9", 181.25, 325.0], ["M9", 181.25, 330.0], ["M9", 166.25, 320.0], ["M9", 166.25, 325.0], ["M9", 166.25, 330.0], ["M9", 221.25, 70.0], ["M9", 221.25, 75.0], ["M9", 221.25, 80.0], ["M9", 226.25, 70.0], ["M9", 226.25, 75.0], ["M9", 226.25, 80.0], ["M9", 231.25, 70.0], ["M9", 231.25, 75.0], ["M9", 231.25, 80.0], ["M9", 216.25, 70.0], ["M9", 216.25, 75.0], ["M9", 216.25, 80.0], ["M9", 221.25, 170.0], ["M9", 221.25, 175.0], ["M9", 221.25, 180.0], ["M9", 226.25, 170.0], ["M9", 226.25, 175.0], ["M9", 226.25, 180.0], ["M9", 231.25, 170.0], ["M9", 231.25, 175.0], ["M9", 231.25, 180.0], ["M9", 216.25, 170.0], ["M9", 216.25, 175.0], ["M9", 216.25, 180.0], ["M9", 221.25, 270.0], ["M9", 221.25, 275.0], ["M9", 221.25, 280.0], ["M9", 226.25, 270.0], ["M9", 226.25, 275.0], ["M9", 226.25, 280.0], ["M9", 231.25, 270.0], ["M9", 231.25, 275.0], ["M9", 231.25, 280.0], ["M9", 216.25, 270.0], ["M9", 216.25, 275.0], ["M9", 216.25, 280.0], ["M9", 221.25, 370.0], ["M9", 221.25, 375.0], ["M9", 221.25, 380.0], ["M9", 226.25, 370.0], ["M9", 226.25, 375.0], ["M9", 226.25, 380.0], ["M9", 231.25, 370.0], ["M9", 231.25, 375.0], ["M9", 231.25, 380.0], ["M9", 216.25, 370.0], ["M9", 216.25, 375.0], ["M9", 216.25, 380.0]]
