# Bump feed points for the top's IR analysis
# Written by scripts/bump_sources.py from 6_final.odb, die 182.898 x 672.570 um.
# 56 bumps stand on one 50 um checkerboard, 28 VDD and 28 VSS.
# Run it again whenever the outline or the grid changes.

[power]
sources.VDD = [["M9", 128.160, 3.785], ["M9", 128.160, 11.285], ["M9", 128.160, 18.785], ["M9", 120.160, 3.785], ["M9", 120.160, 11.285], ["M9", 120.160, 18.785], ["M9", 32.160, 3.785], ["M9", 32.160, 11.285], ["M9", 32.160, 18.785], ["M9", 24.160, 3.785], ["M9", 24.160, 11.285], ["M9", 24.160, 18.785], ["M9", 16.160, 3.785], ["M9", 16.160, 11.285], ["M9", 16.160, 18.785], ["M9", 176.160, 53.785], ["M9", 176.160, 61.285], ["M9", 176.160, 68.785], ["M9", 168.160, 53.785], ["M9", 168.160, 61.285], ["M9", 168.160, 68.785], ["M9", 80.160, 53.785], ["M9", 80.160, 61.285], ["M9", 80.160, 68.785], ["M9", 72.160, 53.785], ["M9", 72.160, 61.285], ["M9", 72.160, 68.785], ["M9", 128.160, 103.785], ["M9", 128.160, 111.285], ["M9", 128.160, 118.785], ["M9", 120.160, 103.785], ["M9", 120.160, 111.285], ["M9", 120.160, 118.785], ["M9", 32.160, 103.785], ["M9", 32.160, 111.285], ["M9", 32.160, 118.785], ["M9", 24.160, 103.785], ["M9", 24.160, 111.285], ["M9", 24.160, 118.785], ["M9", 16.160, 103.785], ["M9", 16.160, 111.285], ["M9", 16.160, 118.785], ["M9", 176.160, 153.785], ["M9", 176.160, 161.285], ["M9", 176.160, 168.785], ["M9", 168.160, 153.785], ["M9", 168.160, 161.285], ["M9", 168.160, 168.785], ["M9", 80.160, 153.785], ["M9", 80.160, 161.285], ["M9", 80.160, 168.785], ["M9", 72.160, 153.785], ["M9", 72.160, 161.285], ["M9", 72.160, 168.785], ["M9", 128.160, 203.785], ["M9", 128.160, 211.285], ["M9", 128.160, 218.785], ["M9", 120.160, 203.785], ["M9", 120.160, 211.285], ["M9", 120.160, 218.785], ["M9", 32.160, 203.785], ["M9", 32.160, 211.285], ["M9", 32.160, 218.785], ["M9", 24.160, 203.785], ["M9", 24.160, 211.285], ["M9", 24.160, 218.785], ["M9", 16.160, 203.785], ["M9", 16.160, 211.285], ["M9", 16.160, 218.785], ["M9", 176.160, 253.785], ["M9", 176.160, 261.285], ["M9", 176.160, 268.785], ["M9", 168.160, 253.785], ["M9", 168.160, 261.285], ["M9", 168.160, 268.785], ["M9", 80.160, 253.785], ["M9", 80.160, 261.285], ["M9", 80.160, 268.785], ["M9", 72.160, 253.785], ["M9", 72.160, 261.285], ["M9", 72.160, 268.785], ["M9", 128.160, 303.785], ["M9", 128.160, 311.285], ["M9", 128.160, 318.785], ["M9", 120.160, 303.785], ["M9", 120.160, 311.285], ["M9", 120.160, 318.785], ["M9", 32.160, 303.785], ["M9", 32.160, 311.285], ["M9", 32.160, 318.785], ["M9", 24.160, 303.785], ["M9", 24.160, 311.285], ["M9", 24.160, 318.785], ["M9", 16.160, 303.785], ["M9", 16.160, 311.285], ["M9", 16.160, 318.785], ["M9", 176.160, 353.785], ["M9", 176.160, 361.285], ["M9", 176.160, 368.785], ["M9", 168.160, 353.785], ["M9", 168.160, 361.285], ["M9", 168.160, 368.785], ["M9", 80.160, 353.785], ["M9", 80.160, 361.285], ["M9", 80.160, 368.785], ["M9", 72.160, 353.785], ["M9", 72.160, 361.285], ["M9", 72.160, 368.785], ["M9", 128.160, 403.785], ["M9", 128.160, 411.285], ["M9", 128.160, 418.785], ["M9", 120.160, 403.785], ["M9", 120.160, 411.285], ["M9", 120.160, 418.785], ["M9", 32.160, 403.785], ["M9", 32.160, 411.285], ["M9", 32.160, 418.785], ["M9", 24.160, 403.785], ["M9", 24.160, 411.285], ["M9", 24.160, 418.785], ["M9", 16.160, 403.785], ["M9", 16.160, 411.285], ["M9", 16.160, 418.785], ["M9", 176.160, 453.785], ["M9", 176.160, 461.285], ["M9", 176.160, 468.785], ["M9", 168.160, 453.785], ["M9", 168.160, 461.285], ["M9", 168.160, 468.785], ["M9", 80.160, 453.785], ["M9", 80.160, 461.285], ["M9", 80.160, 468.785], ["M9", 72.160, 453.785], ["M9", 72.160, 461.285], ["M9", 72.160, 468.785], ["M9", 128.160, 503.785], ["M9", 128.160, 511.285], ["M9", 128.160, 518.785], ["M9", 120.160, 503.785], ["M9", 120.160, 511.285], ["M9", 120.160, 518.785], ["M9", 32.160, 503.785], ["M9", 32.160, 511.285], ["M9", 32.160, 518.785], ["M9", 24.160, 503.785], ["M9", 24.160, 511.285], ["M9", 24.160, 518.785], ["M9", 16.160, 503.785], ["M9", 16.160, 511.285], ["M9", 16.160, 518.785], ["M9", 176.160, 553.785], ["M9", 176.160, 561.285], ["M9", 176.160, 568.785], ["M9", 168.160, 553.785], ["M9", 168.160, 561.285], ["M9", 168.160, 568.785], ["M9", 80.160, 553.785], ["M9", 80.160, 561.285], ["M9", 80.160, 568.785], ["M9", 72.160, 553.785], ["M9", 72.160, 561.285], ["M9", 72.160, 568.785], ["M9", 128.160, 603.785], ["M9", 128.160, 611.285], ["M9", 128.160, 618.785], ["M9", 120.160, 603.785], ["M9", 120.160, 611.285], ["M9", 120.160, 618.785], ["M9", 32.160, 603.785], ["M9", 32.160, 611.285], ["M9", 32.160, 618.785], ["M9", 24.160, 603.785], ["M9", 24.160, 611.285], ["M9", 24.160, 618.785], ["M9", 16.160, 603.785], ["M9", 16.160, 611.285], ["M9", 16.160, 618.785], ["M9", 176.160, 653.785], ["M9", 176.160, 661.285], ["M9", 176.160, 668.785], ["M9", 168.160, 653.785], ["M9", 168.160, 661.285], ["M9", 168.160, 668.785], ["M9", 80.160, 653.785], ["M9", 80.160, 661.285], ["M9", 80.160, 668.785], ["M9", 72.160, 653.785], ["M9", 72.160, 661.285], ["M9", 72.160, 668.785]]
sources.VSS = [["M9", 180.160, 3.785], ["M9", 180.160, 11.285], ["M9", 180.160, 18.785], ["M9", 172.160, 3.785], ["M9", 172.160, 11.285], ["M9", 172.160, 18.785], ["M9", 76.160, 3.785], ["M9", 76.160, 11.285], ["M9", 76.160, 18.785], ["M9", 68.160, 3.785], ["M9", 68.160, 11.285], ["M9", 68.160, 18.785], ["M9", 132.160, 53.785], ["M9", 132.160, 61.285], ["M9", 132.160, 68.785], ["M9", 124.160, 53.785], ["M9", 124.160, 61.285], ["M9", 124.160, 68.785], ["M9", 116.160, 53.785], ["M9", 116.160, 61.285], ["M9", 116.160, 68.785], ["M9", 28.160, 53.785], ["M9", 28.160, 61.285], ["M9", 28.160, 68.785], ["M9", 20.160, 53.785], ["M9", 20.160, 61.285], ["M9", 20.160, 68.785], ["M9", 180.160, 103.785], ["M9", 180.160, 111.285], ["M9", 180.160, 118.785], ["M9", 172.160, 103.785], ["M9", 172.160, 111.285], ["M9", 172.160, 118.785], ["M9", 76.160, 103.785], ["M9", 76.160, 111.285], ["M9", 76.160, 118.785], ["M9", 68.160, 103.785], ["M9", 68.160, 111.285], ["M9", 68.160, 118.785], ["M9", 132.160, 153.785], ["M9", 132.160, 161.285], ["M9", 132.160, 168.785], ["M9", 124.160, 153.785], ["M9", 124.160, 161.285], ["M9", 124.160, 168.785], ["M9", 116.160, 153.785], ["M9", 116.160, 161.285], ["M9", 116.160, 168.785], ["M9", 28.160, 153.785], ["M9", 28.160, 161.285], ["M9", 28.160, 168.785], ["M9", 20.160, 153.785], ["M9", 20.160, 161.285], ["M9", 20.160, 168.785], ["M9", 180.160, 203.785], ["M9", 180.160, 211.285], ["M9", 180.160, 218.785], ["M9", 172.160, 203.785], ["M9", 172.160, 211.285], ["M9", 172.160, 218.785], ["M9", 76.160, 203.785], ["M9", 76.160, 211.285], ["M9", 76.160, 218.785], ["M9", 68.160, 203.785], ["M9", 68.160, 211.285], ["M9", 68.160, 218.785], ["M9", 132.160, 253.785], ["M9", 132.160, 261.285], ["M9", 132.160, 268.785], ["M9", 124.160, 253.785], ["M9", 124.160, 261.285], ["M9", 124.160, 268.785], ["M9", 116.160, 253.785], ["M9", 116.160, 261.285], ["M9", 116.160, 268.785], ["M9", 28.160, 253.785], ["M9", 28.160, 261.285], ["M9", 28.160, 268.785], ["M9", 20.160, 253.785], ["M9", 20.160, 261.285], ["M9", 20.160, 268.785], ["M9", 180.160, 303.785], ["M9", 180.160, 311.285], ["M9", 180.160, 318.785], ["M9", 172.160, 303.785], ["M9", 172.160, 311.285], ["M9", 172.160, 318.785], ["M9", 76.160, 303.785], ["M9", 76.160, 311.285], ["M9", 76.160, 318.785], ["M9", 68.160, 303.785], ["M9", 68.160, 311.285], ["M9", 68.160, 318.785], ["M9", 132.160, 353.785], ["M9", 132.160, 361.285], ["M9", 132.160, 368.785], ["M9", 124.160, 353.785], ["M9", 124.160, 361.285], ["M9", 124.160, 368.785], ["M9", 116.160, 353.785], ["M9", 116.160, 361.285], ["M9", 116.160, 368.785], ["M9", 28.160, 353.785], ["M9", 28.160, 361.285], ["M9", 28.160, 368.785], ["M9", 20.160, 353.785], ["M9", 20.160, 361.285], ["M9", 20.160, 368.785], ["M9", 180.160, 403.785], ["M9", 180.160, 411.285], ["M9", 180.160, 418.785], ["M9", 172.160, 403.785], ["M9", 172.160, 411.285], ["M9", 172.160, 418.785], ["M9", 76.160, 403.785], ["M9", 76.160, 411.285], ["M9", 76.160, 418.785], ["M9", 68.160, 403.785], ["M9", 68.160, 411.285], ["M9", 68.160, 418.785], ["M9", 132.160, 453.785], ["M9", 132.160, 461.285], ["M9", 132.160, 468.785], ["M9", 124.160, 453.785], ["M9", 124.160, 461.285], ["M9", 124.160, 468.785], ["M9", 116.160, 453.785], ["M9", 116.160, 461.285], ["M9", 116.160, 468.785], ["M9", 28.160, 453.785], ["M9", 28.160, 461.285], ["M9", 28.160, 468.785], ["M9", 20.160, 453.785], ["M9", 20.160, 461.285], ["M9", 20.160, 468.785], ["M9", 180.160, 503.785], ["M9", 180.160, 511.285], ["M9", 180.160, 518.785], ["M9", 172.160, 503.785], ["M9", 172.160, 511.285], ["M9", 172.160, 518.785], ["M9", 76.160, 503.785], ["M9", 76.160, 511.285], ["M9", 76.160, 518.785], ["M9", 68.160, 503.785], ["M9", 68.160, 511.285], ["M9", 68.160, 518.785], ["M9", 132.160, 553.785], ["M9", 132.160, 561.285], ["M9", 132.160, 568.785], ["M9", 124.160, 553.785], ["M9", 124.160, 561.285], ["M9", 124.160, 568.785], ["M9", 116.160, 553.785], ["M9", 116.160, 561.285], ["M9", 116.160, 568.785], ["M9", 28.160, 553.785], ["M9", 28.160, 561.285], ["M9", 28.160, 568.785], ["M9", 20.160, 553.785], ["M9", 20.160, 561.285], ["M9", 20.160, 568.785], ["M9", 180.160, 603.785], ["M9", 180.160, 611.285], ["M9", 180.160, 618.785], ["M9", 172.160, 603.785], ["M9", 172.160, 611.285], ["M9", 172.160, 618.785], ["M9", 76.160, 603.785], ["M9", 76.160, 611.285], ["M9", 76.160, 618.785], ["M9", 68.160, 603.785], ["M9", 68.160, 611.285], ["M9", 68.160, 618.785], ["M9", 132.160, 653.785], ["M9", 132.160, 661.285], ["M9", 132.160, 668.785], ["M9", 124.160, 653.785], ["M9", 124.160, 661.285], ["M9", 124.160, 668.785], ["M9", 116.160, 653.785], ["M9", 116.160, 661.285], ["M9", 116.160, 668.785], ["M9", 28.160, 653.785], ["M9", 28.160, 661.285], ["M9", 28.160, 668.785], ["M9", 20.160, 653.785], ["M9", 20.160, 661.285], ["M9", 20.160, 668.785]]
