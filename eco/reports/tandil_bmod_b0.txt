# tandil_bmod_b0: written by eco/eco_report.py from the sign-off runs build/signoff/top and build/signoff/tandil_bmod_b0

## Verdicts
before  PASS
after   PASS

## Worst setup slack (ps)
mode   corner  before    after
func   SS          5.2      9.2
func   TT        155.9    169.0
func   FF        211.4    218.8
shift  SS        178.4    212.2
shift  TT        369.6    389.1
shift  FF        475.9    487.0

## Counts
start instances  41266
added            806
resized          101
moved            29
removed          0

## Added (instance, cell)
eco_slew6460 BUFx4_ASAP7_75t_L
eco_slew6461 BUFx4_ASAP7_75t_L
eco_slew6462 BUFx4_ASAP7_75t_L
eco_slew6463 BUFx4_ASAP7_75t_L
eco_slew6464 BUFx4_ASAP7_75t_L
eco_slew6465 BUFx4_ASAP7_75t_L
eco_slew6466 BUFx4_ASAP7_75t_L
eco_slew6467 BUFx4_ASAP7_75t_L
eco_slew6468 BUFx4_ASAP7_75t_L
eco_slew6469 BUFx4_ASAP7_75t_L
eco_slew6470 BUFx4_ASAP7_75t_L
eco_slew6471 BUFx4_ASAP7_75t_L
eco_slew6472 BUFx4_ASAP7_75t_L
eco_slew6473 BUFx4_ASAP7_75t_L
eco_slew6474 BUFx4_ASAP7_75t_L
eco_slew6475 BUFx4_ASAP7_75t_L
eco_slew6476 BUFx4_ASAP7_75t_L
eco_slew6477 BUFx4_ASAP7_75t_L
eco_slew6478 BUFx4_ASAP7_75t_L
eco_slew6479 BUFx4_ASAP7_75t_L
eco_slew6480 BUFx4_ASAP7_75t_L
eco_slew6481 BUFx4_ASAP7_75t_L
eco_slew6482 BUFx4_ASAP7_75t_L
eco_slew6483 BUFx4_ASAP7_75t_L
eco_slew6484 BUFx4_ASAP7_75t_L
eco_slew6485 BUFx4_ASAP7_75t_L
eco_slew6486 BUFx4_ASAP7_75t_L
eco_slew6487 BUFx4_ASAP7_75t_L
eco_slew6488 BUFx4_ASAP7_75t_L
eco_slew6489 BUFx4_ASAP7_75t_L
eco_slew6490 BUFx4_ASAP7_75t_L
eco_slew6491 BUFx4_ASAP7_75t_L
eco_slew6492 BUFx4_ASAP7_75t_L
eco_slew6493 BUFx4_ASAP7_75t_L
eco_slew6494 BUFx4_ASAP7_75t_L
eco_slew6495 BUFx4_ASAP7_75t_L
eco_slew6496 BUFx4_ASAP7_75t_L
eco_slew6497 BUFx4_ASAP7_75t_L
eco_slew6498 BUFx4_ASAP7_75t_L
eco_slew6499 BUFx4_ASAP7_75t_L
eco_slew6500 BUFx4_ASAP7_75t_L
eco_slew6501 BUFx4_ASAP7_75t_L
eco_slew6502 BUFx4_ASAP7_75t_L
eco_slew6503 BUFx4_ASAP7_75t_L
eco_slew6504 BUFx4_ASAP7_75t_L
eco_slew6505 BUFx4_ASAP7_75t_L
eco_slew6506 BUFx4_ASAP7_75t_L
eco_slew6507 BUFx4_ASAP7_75t_L
eco_slew6508 BUFx4_ASAP7_75t_L
eco_slew6509 BUFx4_ASAP7_75t_L
eco_slew6510 BUFx4_ASAP7_75t_L
eco_slew6511 BUFx4_ASAP7_75t_L
eco_slew6512 BUFx4_ASAP7_75t_L
eco_slew6513 BUFx4_ASAP7_75t_L
eco_slew6514 BUFx4_ASAP7_75t_L
eco_slew6515 BUFx4_ASAP7_75t_L
eco_slew6516 BUFx4_ASAP7_75t_L
eco_slew6517 BUFx4_ASAP7_75t_L
eco_slew6518 BUFx4_ASAP7_75t_L
eco_slew6519 BUFx4_ASAP7_75t_L
eco_slew6520 BUFx4_ASAP7_75t_L
eco_slew6521 BUFx4_ASAP7_75t_L
eco_slew6522 BUFx4_ASAP7_75t_L
eco_slew6523 BUFx4_ASAP7_75t_L
eco_slew6524 BUFx4_ASAP7_75t_L
eco_slew6525 BUFx4_ASAP7_75t_L
eco_slew6526 BUFx4_ASAP7_75t_L
eco_slew6527 BUFx4_ASAP7_75t_L
eco_slew6528 BUFx4_ASAP7_75t_L
eco_slew6529 BUFx4_ASAP7_75t_L
hold6408 BUFx2_ASAP7_75t_R
hold6409 BUFx2_ASAP7_75t_R
hold6410 BUFx2_ASAP7_75t_R
hold6411 BUFx2_ASAP7_75t_R
hold6412 BUFx2_ASAP7_75t_R
hold6413 BUFx2_ASAP7_75t_R
hold6414 BUFx2_ASAP7_75t_R
hold6415 BUFx2_ASAP7_75t_R
hold6416 BUFx2_ASAP7_75t_R
hold6417 BUFx2_ASAP7_75t_R
hold6418 BUFx2_ASAP7_75t_R
hold6419 BUFx2_ASAP7_75t_R
hold6420 BUFx2_ASAP7_75t_R
hold6421 BUFx2_ASAP7_75t_R
hold6422 BUFx2_ASAP7_75t_R
hold6423 BUFx2_ASAP7_75t_R
hold6424 BUFx2_ASAP7_75t_R
hold6425 BUFx2_ASAP7_75t_R
hold6426 BUFx2_ASAP7_75t_R
hold6427 BUFx2_ASAP7_75t_R
hold6428 BUFx2_ASAP7_75t_R
hold6429 BUFx2_ASAP7_75t_R
hold6430 BUFx2_ASAP7_75t_R
hold6431 BUFx2_ASAP7_75t_R
hold6432 BUFx2_ASAP7_75t_R
hold6433 BUFx2_ASAP7_75t_R
hold6434 BUFx2_ASAP7_75t_R
hold6435 BUFx2_ASAP7_75t_R
hold6436 BUFx2_ASAP7_75t_R
hold6437 BUFx2_ASAP7_75t_R
hold6438 BUFx2_ASAP7_75t_R
hold6439 BUFx2_ASAP7_75t_R
hold6440 BUFx2_ASAP7_75t_R
hold6441 BUFx2_ASAP7_75t_R
hold6442 BUFx2_ASAP7_75t_R
hold6443 BUFx2_ASAP7_75t_R
hold6444 BUFx2_ASAP7_75t_R
hold6445 BUFx2_ASAP7_75t_R
hold6446 BUFx2_ASAP7_75t_R
hold6447 BUFx2_ASAP7_75t_R
hold6448 BUFx2_ASAP7_75t_R
hold6449 BUFx2_ASAP7_75t_R
hold6450 BUFx2_ASAP7_75t_R
hold6451 BUFx2_ASAP7_75t_R
hold6452 BUFx2_ASAP7_75t_R
hold6453 BUFx2_ASAP7_75t_R
hold6454 BUFx2_ASAP7_75t_R
hold6455 BUFx2_ASAP7_75t_R
hold6456 BUFx2_ASAP7_75t_R
hold6457 BUFx2_ASAP7_75t_R
hold6458 BUFx2_ASAP7_75t_R
hold6459 BUFx2_ASAP7_75t_R
hold6561 BUFx2_ASAP7_75t_R
load_slew5766 BUFx3_ASAP7_75t_L
load_slew5775 BUFx3_ASAP7_75t_L
load_slew5777 BUFx2_ASAP7_75t_L
load_slew5778 BUFx2_ASAP7_75t_L
load_slew5779 BUFx2_ASAP7_75t_L
load_slew5780 BUFx2_ASAP7_75t_L
load_slew5784 BUFx4f_ASAP7_75t_L
load_slew5791 BUFx3_ASAP7_75t_L
load_slew5798 BUFx2_ASAP7_75t_L
load_slew5799 BUFx2_ASAP7_75t_L
load_slew5800 BUFx3_ASAP7_75t_L
load_slew5801 BUFx3_ASAP7_75t_L
load_slew5802 BUFx3_ASAP7_75t_SL
load_slew5803 BUFx4f_ASAP7_75t_L
load_slew5819 BUFx3_ASAP7_75t_L
load_slew5820 BUFx3_ASAP7_75t_L
load_slew5821 BUFx3_ASAP7_75t_L
load_slew5822 BUFx2_ASAP7_75t_SL
load_slew5824 BUFx2_ASAP7_75t_L
load_slew5826 BUFx3_ASAP7_75t_L
load_slew5827 BUFx3_ASAP7_75t_L
load_slew5831 BUFx3_ASAP7_75t_L
load_slew5833 BUFx3_ASAP7_75t_SL
load_slew5834 BUFx4f_ASAP7_75t_L
load_slew5835 BUFx3_ASAP7_75t_SL
load_slew5836 BUFx3_ASAP7_75t_SL
load_slew5837 BUFx4f_ASAP7_75t_L
load_slew5838 BUFx3_ASAP7_75t_SL
load_slew5842 BUFx3_ASAP7_75t_L
load_slew5863 BUFx3_ASAP7_75t_SL
load_slew5865 BUFx3_ASAP7_75t_L
load_slew5868 BUFx4f_ASAP7_75t_L
load_slew5869 BUFx4f_ASAP7_75t_L
load_slew5870 BUFx3_ASAP7_75t_L
load_slew5872 BUFx3_ASAP7_75t_SL
load_slew5873 BUFx2_ASAP7_75t_L
load_slew5878 BUFx3_ASAP7_75t_L
load_slew5879 BUFx3_ASAP7_75t_L
load_slew5881 BUFx3_ASAP7_75t_SL
load_slew5885 BUFx3_ASAP7_75t_SL
load_slew5886 BUFx4f_ASAP7_75t_L
load_slew5887 BUFx3_ASAP7_75t_SL
load_slew5890 BUFx3_ASAP7_75t_L
load_slew5892 BUFx2_ASAP7_75t_SL
load_slew5898 BUFx3_ASAP7_75t_SL
load_slew5899 BUFx2_ASAP7_75t_L
load_slew5903 BUFx3_ASAP7_75t_L
load_slew5904 BUFx3_ASAP7_75t_SL
load_slew5907 BUFx4f_ASAP7_75t_L
load_slew5909 BUFx3_ASAP7_75t_L
load_slew5910 BUFx4f_ASAP7_75t_L
load_slew5912 BUFx3_ASAP7_75t_L
load_slew5913 BUFx3_ASAP7_75t_L
load_slew5914 BUFx3_ASAP7_75t_L
load_slew5916 BUFx3_ASAP7_75t_L
load_slew5917 BUFx3_ASAP7_75t_L
load_slew5919 BUFx4f_ASAP7_75t_L
load_slew5920 BUFx3_ASAP7_75t_SL
load_slew5922 BUFx3_ASAP7_75t_L
load_slew5923 BUFx3_ASAP7_75t_L
load_slew5924 BUFx4f_ASAP7_75t_L
load_slew5927 BUFx3_ASAP7_75t_L
load_slew5929 BUFx4f_ASAP7_75t_L
load_slew5930 BUFx3_ASAP7_75t_L
load_slew5931 BUFx4f_ASAP7_75t_L
load_slew5933 BUFx3_ASAP7_75t_L
load_slew5935 BUFx3_ASAP7_75t_SL
load_slew5938 BUFx3_ASAP7_75t_SL
load_slew5939 BUFx4f_ASAP7_75t_L
load_slew5940 BUFx3_ASAP7_75t_L
load_slew5941 BUFx4f_ASAP7_75t_L
load_slew5942 BUFx2_ASAP7_75t_SL
load_slew5944 BUFx4f_ASAP7_75t_L
load_slew5946 BUFx4f_ASAP7_75t_L
load_slew5947 BUFx4f_ASAP7_75t_L
load_slew5949 BUFx3_ASAP7_75t_SL
load_slew5950 BUFx4f_ASAP7_75t_L
load_slew5951 BUFx3_ASAP7_75t_SL
load_slew5953 BUFx3_ASAP7_75t_L
load_slew5954 BUFx4f_ASAP7_75t_L
load_slew5956 BUFx3_ASAP7_75t_L
load_slew5966 BUFx2_ASAP7_75t_L
load_slew5969 BUFx4f_ASAP7_75t_L
load_slew5970 BUFx3_ASAP7_75t_L
load_slew5971 BUFx2_ASAP7_75t_L
load_slew5972 BUFx2_ASAP7_75t_L
load_slew5974 BUFx4f_ASAP7_75t_L
load_slew5975 BUFx3_ASAP7_75t_L
load_slew5976 BUFx4f_ASAP7_75t_L
load_slew5977 BUFx3_ASAP7_75t_SL
load_slew5979 BUFx3_ASAP7_75t_SL
load_slew5985 BUFx3_ASAP7_75t_L
load_slew5987 BUFx3_ASAP7_75t_L
load_slew5988 BUFx2_ASAP7_75t_SL
load_slew5990 BUFx3_ASAP7_75t_L
load_slew5991 BUFx3_ASAP7_75t_L
load_slew5992 BUFx2_ASAP7_75t_SL
load_slew5994 BUFx3_ASAP7_75t_L
load_slew5996 BUFx3_ASAP7_75t_L
load_slew5999 BUFx4f_ASAP7_75t_L
load_slew6000 BUFx3_ASAP7_75t_L
load_slew6002 BUFx3_ASAP7_75t_L
load_slew6003 BUFx4f_ASAP7_75t_L
load_slew6004 BUFx3_ASAP7_75t_SL
load_slew6006 BUFx3_ASAP7_75t_L
load_slew6008 BUFx3_ASAP7_75t_SL
load_slew6009 BUFx4f_ASAP7_75t_L
load_slew6012 BUFx3_ASAP7_75t_L
load_slew6013 BUFx3_ASAP7_75t_L
load_slew6014 BUFx3_ASAP7_75t_L
load_slew6016 BUFx3_ASAP7_75t_L
load_slew6018 BUFx4f_ASAP7_75t_L
load_slew6022 BUFx3_ASAP7_75t_L
load_slew6023 BUFx3_ASAP7_75t_SL
load_slew6024 BUFx4f_ASAP7_75t_L
load_slew6028 BUFx4f_ASAP7_75t_L
load_slew6029 BUFx4f_ASAP7_75t_L
load_slew6031 BUFx3_ASAP7_75t_L
load_slew6033 BUFx2_ASAP7_75t_SL
load_slew6034 BUFx3_ASAP7_75t_L
load_slew6037 BUFx2_ASAP7_75t_SL
load_slew6040 BUFx3_ASAP7_75t_L
load_slew6041 BUFx3_ASAP7_75t_SL
load_slew6042 BUFx3_ASAP7_75t_L
load_slew6043 BUFx2_ASAP7_75t_SL
load_slew6045 BUFx3_ASAP7_75t_L
load_slew6047 BUFx3_ASAP7_75t_L
load_slew6049 BUFx4f_ASAP7_75t_L
load_slew6050 BUFx3_ASAP7_75t_L
load_slew6051 BUFx3_ASAP7_75t_L
load_slew6052 BUFx3_ASAP7_75t_SL
load_slew6053 BUFx3_ASAP7_75t_L
load_slew6054 BUFx3_ASAP7_75t_SL
load_slew6056 BUFx3_ASAP7_75t_SL
load_slew6057 BUFx3_ASAP7_75t_SL
load_slew6058 BUFx3_ASAP7_75t_SL
load_slew6059 BUFx3_ASAP7_75t_L
load_slew6060 BUFx3_ASAP7_75t_L
load_slew6061 BUFx4f_ASAP7_75t_L
load_slew6062 BUFx3_ASAP7_75t_SL
load_slew6064 BUFx3_ASAP7_75t_L
load_slew6065 BUFx3_ASAP7_75t_L
load_slew6067 BUFx3_ASAP7_75t_L
load_slew6071 BUFx4f_ASAP7_75t_L
load_slew6072 BUFx3_ASAP7_75t_SL
load_slew6075 BUFx3_ASAP7_75t_L
load_slew6077 BUFx3_ASAP7_75t_L
load_slew6079 BUFx2_ASAP7_75t_SL
load_slew6080 BUFx3_ASAP7_75t_L
load_slew6081 BUFx3_ASAP7_75t_SL
load_slew6083 BUFx2_ASAP7_75t_SL
load_slew6085 BUFx2_ASAP7_75t_L
load_slew6088 BUFx3_ASAP7_75t_L
load_slew6089 BUFx3_ASAP7_75t_SL
load_slew6091 BUFx2_ASAP7_75t_L
load_slew6093 BUFx2_ASAP7_75t_L
load_slew6094 BUFx2_ASAP7_75t_L
load_slew6095 BUFx2_ASAP7_75t_L
load_slew6097 BUFx3_ASAP7_75t_L
load_slew6098 BUFx2_ASAP7_75t_L
load_slew6099 BUFx3_ASAP7_75t_L
load_slew6101 BUFx3_ASAP7_75t_L
load_slew6105 BUFx2_ASAP7_75t_SL
load_slew6106 BUFx2_ASAP7_75t_L
load_slew6107 BUFx3_ASAP7_75t_L
load_slew6108 BUFx2_ASAP7_75t_L
load_slew6109 BUFx3_ASAP7_75t_L
load_slew6110 BUFx3_ASAP7_75t_L
load_slew6111 BUFx2_ASAP7_75t_L
load_slew6113 BUFx3_ASAP7_75t_L
load_slew6115 BUFx2_ASAP7_75t_SL
load_slew6117 BUFx3_ASAP7_75t_L
load_slew6119 BUFx2_ASAP7_75t_L
load_slew6120 BUFx3_ASAP7_75t_L
load_slew6121 BUFx3_ASAP7_75t_L
load_slew6122 BUFx2_ASAP7_75t_SL
load_slew6123 BUFx4f_ASAP7_75t_L
load_slew6125 BUFx3_ASAP7_75t_L
load_slew6126 BUFx3_ASAP7_75t_SL
load_slew6127 BUFx4f_ASAP7_75t_L
load_slew6128 BUFx4f_ASAP7_75t_L
load_slew6129 BUFx4f_ASAP7_75t_L
load_slew6131 BUFx3_ASAP7_75t_L
load_slew6136 BUFx2_ASAP7_75t_SL
load_slew6138 BUFx4f_ASAP7_75t_L
load_slew6140 BUFx3_ASAP7_75t_L
load_slew6141 BUFx3_ASAP7_75t_L
load_slew6142 BUFx3_ASAP7_75t_L
load_slew6143 BUFx3_ASAP7_75t_L
load_slew6144 BUFx3_ASAP7_75t_L
load_slew6145 BUFx2_ASAP7_75t_SL
load_slew6146 BUFx3_ASAP7_75t_SL
load_slew6148 BUFx3_ASAP7_75t_L
load_slew6151 BUFx3_ASAP7_75t_L
load_slew6152 BUFx3_ASAP7_75t_L
load_slew6162 BUFx3_ASAP7_75t_L
load_slew6167 BUFx3_ASAP7_75t_L
load_slew6171 BUFx3_ASAP7_75t_L
load_slew6173 BUFx3_ASAP7_75t_L
load_slew6174 BUFx2_ASAP7_75t_L
load_slew6175 BUFx2_ASAP7_75t_L
load_slew6179 BUFx4f_ASAP7_75t_L
load_slew6182 BUFx4f_ASAP7_75t_L
load_slew6183 BUFx4f_ASAP7_75t_L
load_slew6185 BUFx3_ASAP7_75t_SL
load_slew6187 BUFx2_ASAP7_75t_SL
load_slew6188 BUFx3_ASAP7_75t_L
load_slew6189 BUFx3_ASAP7_75t_L
load_slew6196 BUFx3_ASAP7_75t_L
load_slew6206 BUFx2_ASAP7_75t_L
load_slew6207 BUFx3_ASAP7_75t_L
load_slew6209 BUFx2_ASAP7_75t_L
load_slew6210 BUFx3_ASAP7_75t_L
load_slew6211 BUFx4f_ASAP7_75t_L
load_slew6214 BUFx3_ASAP7_75t_L
load_slew6215 BUFx2_ASAP7_75t_L
load_slew6216 BUFx2_ASAP7_75t_L
load_slew6218 BUFx3_ASAP7_75t_L
load_slew6220 BUFx3_ASAP7_75t_SL
load_slew6222 BUFx2_ASAP7_75t_L
load_slew6227 BUFx2_ASAP7_75t_L
load_slew6229 BUFx2_ASAP7_75t_L
load_slew6231 BUFx2_ASAP7_75t_L
load_slew6235 BUFx2_ASAP7_75t_L
load_slew6239 BUFx3_ASAP7_75t_L
load_slew6241 BUFx2_ASAP7_75t_L
load_slew6243 BUFx2_ASAP7_75t_L
load_slew6247 BUFx2_ASAP7_75t_L
load_slew6249 BUFx2_ASAP7_75t_L
load_slew6251 BUFx3_ASAP7_75t_L
load_slew6253 BUFx2_ASAP7_75t_L
load_slew6255 BUFx2_ASAP7_75t_L
load_slew6257 BUFx3_ASAP7_75t_L
load_slew6259 BUFx2_ASAP7_75t_L
load_slew6261 BUFx2_ASAP7_75t_L
load_slew6263 BUFx3_ASAP7_75t_L
load_slew6265 BUFx3_ASAP7_75t_L
load_slew6267 BUFx3_ASAP7_75t_L
load_slew6270 BUFx3_ASAP7_75t_L
load_slew6274 BUFx3_ASAP7_75t_L
load_slew6276 BUFx3_ASAP7_75t_L
load_slew6282 BUFx2_ASAP7_75t_L
load_slew6286 BUFx2_ASAP7_75t_L
load_slew6288 BUFx3_ASAP7_75t_L
load_slew6290 BUFx3_ASAP7_75t_L
load_slew6291 BUFx2_ASAP7_75t_L
load_slew6294 BUFx2_ASAP7_75t_L
load_slew6297 BUFx3_ASAP7_75t_L
load_slew6298 BUFx3_ASAP7_75t_L
load_slew6299 BUFx2_ASAP7_75t_L
load_slew6301 BUFx3_ASAP7_75t_L
load_slew6304 BUFx2_ASAP7_75t_L
load_slew6305 BUFx2_ASAP7_75t_L
load_slew6316 BUFx2_ASAP7_75t_SL
load_slew6319 BUFx3_ASAP7_75t_L
load_slew6320 BUFx2_ASAP7_75t_L
load_slew6321 BUFx2_ASAP7_75t_L
load_slew6322 BUFx2_ASAP7_75t_L
load_slew6323 BUFx2_ASAP7_75t_L
load_slew6327 BUFx2_ASAP7_75t_SL
load_slew6329 BUFx3_ASAP7_75t_L
load_slew6331 BUFx3_ASAP7_75t_L
load_slew6341 BUFx2_ASAP7_75t_L
load_slew6344 BUFx2_ASAP7_75t_L
load_slew6347 BUFx2_ASAP7_75t_L
load_slew6349 BUFx2_ASAP7_75t_L
load_slew6353 BUFx2_ASAP7_75t_L
load_slew6359 BUFx2_ASAP7_75t_L
load_slew6361 BUFx2_ASAP7_75t_L
load_slew6363 BUFx2_ASAP7_75t_L
load_slew6365 BUFx3_ASAP7_75t_L
load_slew6367 BUFx2_ASAP7_75t_L
load_slew6369 BUFx2_ASAP7_75t_L
load_slew6370 BUFx2_ASAP7_75t_L
load_slew6371 BUFx2_ASAP7_75t_L
load_slew6372 BUFx2_ASAP7_75t_L
load_slew6373 BUFx2_ASAP7_75t_L
load_slew6374 BUFx2_ASAP7_75t_L
load_slew6376 BUFx2_ASAP7_75t_L
load_slew6407 BUFx2_ASAP7_75t_L
load_slew6530 BUFx3_ASAP7_75t_L
load_slew6531 BUFx4f_ASAP7_75t_L
load_slew6532 BUFx2_ASAP7_75t_SL
load_slew6533 BUFx3_ASAP7_75t_L
load_slew6534 BUFx3_ASAP7_75t_L
load_slew6535 BUFx3_ASAP7_75t_L
load_slew6536 BUFx3_ASAP7_75t_L
load_slew6537 BUFx3_ASAP7_75t_SL
load_slew6538 BUFx3_ASAP7_75t_SL
load_slew6539 BUFx3_ASAP7_75t_L
load_slew6540 BUFx3_ASAP7_75t_L
load_slew6543 BUFx3_ASAP7_75t_L
load_slew6544 BUFx2_ASAP7_75t_L
load_slew6545 BUFx2_ASAP7_75t_L
load_slew6546 BUFx4f_ASAP7_75t_L
load_slew6547 BUFx2_ASAP7_75t_SL
load_slew6551 BUFx3_ASAP7_75t_L
load_slew6554 BUFx2_ASAP7_75t_L
wire5756 BUFx3_ASAP7_75t_L
wire5757 BUFx2_ASAP7_75t_L
wire5758 BUFx2_ASAP7_75t_L
wire5759 BUFx2_ASAP7_75t_L
wire5760 BUFx3_ASAP7_75t_SL
wire5761 BUFx3_ASAP7_75t_SL
wire5762 BUFx3_ASAP7_75t_L
wire5763 BUFx3_ASAP7_75t_L
wire5764 BUFx3_ASAP7_75t_L
wire5765 BUFx3_ASAP7_75t_L
wire5767 BUFx6f_ASAP7_75t_L
wire5768 BUFx3_ASAP7_75t_L
wire5769 BUFx3_ASAP7_75t_L
wire5770 BUFx3_ASAP7_75t_L
wire5771 BUFx3_ASAP7_75t_SL
wire5772 BUFx3_ASAP7_75t_L
wire5773 BUFx2_ASAP7_75t_SL
wire5774 BUFx2_ASAP7_75t_L
wire5776 BUFx4f_ASAP7_75t_L
wire5781 BUFx3_ASAP7_75t_SL
wire5782 BUFx4f_ASAP7_75t_L
wire5783 BUFx4f_ASAP7_75t_L
wire5785 BUFx3_ASAP7_75t_SL
wire5786 BUFx3_ASAP7_75t_L
wire5787 BUFx3_ASAP7_75t_SL
wire5788 BUFx3_ASAP7_75t_L
wire5789 BUFx3_ASAP7_75t_SL
wire5790 BUFx3_ASAP7_75t_SL
wire5792 BUFx4f_ASAP7_75t_L
wire5793 BUFx4f_ASAP7_75t_L
wire5794 BUFx4f_ASAP7_75t_L
wire5795 BUFx3_ASAP7_75t_L
wire5796 BUFx2_ASAP7_75t_L
wire5797 BUFx6f_ASAP7_75t_L
wire5804 BUFx3_ASAP7_75t_SL
wire5805 BUFx3_ASAP7_75t_L
wire5806 BUFx3_ASAP7_75t_L
wire5807 BUFx3_ASAP7_75t_L
wire5808 BUFx3_ASAP7_75t_L
wire5809 BUFx3_ASAP7_75t_L
wire5810 BUFx3_ASAP7_75t_L
wire5811 BUFx3_ASAP7_75t_SL
wire5812 BUFx3_ASAP7_75t_SL
wire5813 BUFx3_ASAP7_75t_SL
wire5814 BUFx3_ASAP7_75t_SL
wire5815 BUFx3_ASAP7_75t_SL
wire5816 BUFx3_ASAP7_75t_L
wire5817 BUFx3_ASAP7_75t_SL
wire5818 BUFx3_ASAP7_75t_L
wire5823 BUFx4f_ASAP7_75t_L
wire5825 BUFx3_ASAP7_75t_L
wire5828 BUFx6f_ASAP7_75t_L
wire5829 BUFx4f_ASAP7_75t_L
wire5830 BUFx3_ASAP7_75t_SL
wire5832 BUFx3_ASAP7_75t_L
wire5839 BUFx2_ASAP7_75t_SL
wire5840 BUFx2_ASAP7_75t_L
wire5841 BUFx4f_ASAP7_75t_L
wire5843 BUFx4f_ASAP7_75t_L
wire5844 BUFx4f_ASAP7_75t_L
wire5845 BUFx3_ASAP7_75t_L
wire5846 BUFx2_ASAP7_75t_SL
wire5847 BUFx2_ASAP7_75t_SL
wire5848 BUFx3_ASAP7_75t_SL
wire5849 BUFx3_ASAP7_75t_L
wire5850 BUFx3_ASAP7_75t_SL
wire5851 BUFx3_ASAP7_75t_L
wire5852 BUFx3_ASAP7_75t_SL
wire5853 BUFx3_ASAP7_75t_L
wire5854 BUFx3_ASAP7_75t_SL
wire5855 BUFx3_ASAP7_75t_L
wire5856 BUFx3_ASAP7_75t_SL
wire5857 BUFx3_ASAP7_75t_SL
wire5858 BUFx3_ASAP7_75t_SL
wire5859 BUFx3_ASAP7_75t_L
wire5860 BUFx3_ASAP7_75t_SL
wire5861 BUFx3_ASAP7_75t_L
wire5862 BUFx4f_ASAP7_75t_L
wire5864 BUFx4f_ASAP7_75t_L
wire5866 BUFx4f_ASAP7_75t_L
wire5867 BUFx3_ASAP7_75t_SL
wire5871 BUFx4f_ASAP7_75t_L
wire5874 BUFx3_ASAP7_75t_L
wire5875 BUFx6f_ASAP7_75t_L
wire5876 BUFx4f_ASAP7_75t_L
wire5877 BUFx4f_ASAP7_75t_L
wire5880 BUFx4f_ASAP7_75t_L
wire5882 BUFx4f_ASAP7_75t_L
wire5883 BUFx4f_ASAP7_75t_L
wire5884 BUFx4f_ASAP7_75t_L
wire5888 BUFx4f_ASAP7_75t_L
wire5889 BUFx4f_ASAP7_75t_L
wire5891 BUFx4f_ASAP7_75t_L
wire5893 BUFx2_ASAP7_75t_SL
wire5894 BUFx3_ASAP7_75t_L
wire5895 BUFx2_ASAP7_75t_SL
wire5896 BUFx3_ASAP7_75t_L
wire5897 BUFx4f_ASAP7_75t_L
wire5900 BUFx2_ASAP7_75t_L
wire5901 BUFx4f_ASAP7_75t_L
wire5902 BUFx4f_ASAP7_75t_L
wire5905 BUFx3_ASAP7_75t_SL
wire5906 BUFx4f_ASAP7_75t_L
wire5908 BUFx4f_ASAP7_75t_L
wire5911 BUFx4f_ASAP7_75t_L
wire5915 BUFx3_ASAP7_75t_L
wire5918 BUFx3_ASAP7_75t_L
wire5921 BUFx3_ASAP7_75t_L
wire5925 BUFx4f_ASAP7_75t_L
wire5926 BUFx4f_ASAP7_75t_L
wire5928 BUFx4f_ASAP7_75t_L
wire5932 BUFx3_ASAP7_75t_L
wire5934 BUFx4f_ASAP7_75t_L
wire5936 BUFx6f_ASAP7_75t_L
wire5937 BUFx4f_ASAP7_75t_L
wire5943 BUFx4f_ASAP7_75t_L
wire5945 BUFx4f_ASAP7_75t_L
wire5948 BUFx4f_ASAP7_75t_L
wire5952 BUFx4f_ASAP7_75t_L
wire5955 BUFx4f_ASAP7_75t_L
wire5957 BUFx3_ASAP7_75t_L
wire5958 BUFx2_ASAP7_75t_SL
wire5959 BUFx2_ASAP7_75t_L
wire5960 BUFx3_ASAP7_75t_L
wire5961 BUFx2_ASAP7_75t_SL
wire5962 BUFx2_ASAP7_75t_L
wire5963 BUFx3_ASAP7_75t_L
wire5964 BUFx3_ASAP7_75t_L
wire5965 BUFx2_ASAP7_75t_L
wire5967 BUFx2_ASAP7_75t_SL
wire5968 BUFx3_ASAP7_75t_L
wire5973 BUFx2_ASAP7_75t_L
wire5978 BUFx4f_ASAP7_75t_L
wire5980 BUFx3_ASAP7_75t_L
wire5981 BUFx3_ASAP7_75t_L
wire5982 BUFx3_ASAP7_75t_L
wire5983 BUFx3_ASAP7_75t_L
wire5984 BUFx4f_ASAP7_75t_L
wire5986 BUFx4f_ASAP7_75t_L
wire5989 BUFx4f_ASAP7_75t_L
wire5993 BUFx4f_ASAP7_75t_L
wire5995 BUFx4f_ASAP7_75t_L
wire5997 BUFx4f_ASAP7_75t_L
wire5998 BUFx4f_ASAP7_75t_L
wire6001 BUFx4f_ASAP7_75t_L
wire6005 BUFx4f_ASAP7_75t_L
wire6007 BUFx4f_ASAP7_75t_L
wire6010 BUFx4f_ASAP7_75t_L
wire6011 BUFx4f_ASAP7_75t_L
wire6015 BUFx3_ASAP7_75t_L
wire6017 BUFx3_ASAP7_75t_L
wire6019 BUFx3_ASAP7_75t_L
wire6020 BUFx4f_ASAP7_75t_L
wire6021 BUFx4f_ASAP7_75t_L
wire6025 BUFx3_ASAP7_75t_L
wire6026 BUFx4f_ASAP7_75t_L
wire6027 BUFx4f_ASAP7_75t_L
wire6030 BUFx4f_ASAP7_75t_L
wire6032 BUFx4f_ASAP7_75t_L
wire6035 BUFx4f_ASAP7_75t_L
wire6036 BUFx4f_ASAP7_75t_L
wire6038 BUFx3_ASAP7_75t_L
wire6039 BUFx4f_ASAP7_75t_L
wire6044 BUFx4f_ASAP7_75t_L
wire6046 BUFx3_ASAP7_75t_L
wire6048 BUFx6f_ASAP7_75t_L
wire6055 BUFx4f_ASAP7_75t_L
wire6063 BUFx4f_ASAP7_75t_L
wire6066 BUFx4f_ASAP7_75t_L
wire6068 BUFx4f_ASAP7_75t_L
wire6069 BUFx3_ASAP7_75t_SL
wire6070 BUFx4f_ASAP7_75t_L
wire6073 BUFx4f_ASAP7_75t_L
wire6074 BUFx4f_ASAP7_75t_L
wire6076 BUFx3_ASAP7_75t_L
wire6078 BUFx3_ASAP7_75t_SL
wire6082 BUFx3_ASAP7_75t_L
wire6084 BUFx2_ASAP7_75t_L
wire6086 BUFx6f_ASAP7_75t_L
wire6087 BUFx6f_ASAP7_75t_L
wire6090 BUFx2_ASAP7_75t_L
wire6092 BUFx3_ASAP7_75t_L
wire6096 BUFx2_ASAP7_75t_L
wire6100 BUFx4f_ASAP7_75t_L
wire6102 BUFx4f_ASAP7_75t_L
wire6103 BUFx4f_ASAP7_75t_L
wire6104 BUFx3_ASAP7_75t_L
wire6112 BUFx4f_ASAP7_75t_L
wire6114 BUFx3_ASAP7_75t_L
wire6116 BUFx2_ASAP7_75t_L
wire6118 BUFx2_ASAP7_75t_L
wire6124 BUFx4f_ASAP7_75t_L
wire6130 BUFx4f_ASAP7_75t_L
wire6132 BUFx3_ASAP7_75t_L
wire6133 BUFx4f_ASAP7_75t_L
wire6134 BUFx4f_ASAP7_75t_L
wire6135 BUFx4f_ASAP7_75t_L
wire6137 BUFx3_ASAP7_75t_L
wire6139 BUFx3_ASAP7_75t_L
wire6147 BUFx3_ASAP7_75t_L
wire6149 BUFx4f_ASAP7_75t_L
wire6150 BUFx4f_ASAP7_75t_L
wire6153 BUFx3_ASAP7_75t_L
wire6154 BUFx3_ASAP7_75t_L
wire6155 BUFx3_ASAP7_75t_L
wire6156 BUFx3_ASAP7_75t_L
wire6157 BUFx3_ASAP7_75t_L
wire6158 BUFx3_ASAP7_75t_L
wire6159 BUFx3_ASAP7_75t_L
wire6160 BUFx3_ASAP7_75t_L
wire6161 BUFx3_ASAP7_75t_L
wire6163 BUFx3_ASAP7_75t_L
wire6164 BUFx3_ASAP7_75t_L
wire6165 BUFx3_ASAP7_75t_L
wire6166 BUFx3_ASAP7_75t_SL
wire6168 BUFx3_ASAP7_75t_SL
wire6169 BUFx4f_ASAP7_75t_L
wire6170 BUFx3_ASAP7_75t_SL
wire6172 BUFx3_ASAP7_75t_L
wire6176 BUFx3_ASAP7_75t_L
wire6177 BUFx3_ASAP7_75t_L
wire6178 BUFx4f_ASAP7_75t_L
wire6180 BUFx4f_ASAP7_75t_L
wire6181 BUFx3_ASAP7_75t_L
wire6184 BUFx4f_ASAP7_75t_L
wire6186 BUFx4f_ASAP7_75t_L
wire6190 BUFx4f_ASAP7_75t_L
wire6191 BUFx3_ASAP7_75t_L
wire6192 BUFx3_ASAP7_75t_L
wire6193 BUFx6f_ASAP7_75t_L
wire6194 BUFx2_ASAP7_75t_SL
wire6195 BUFx3_ASAP7_75t_L
wire6197 BUFx4f_ASAP7_75t_L
wire6198 BUFx2_ASAP7_75t_SL
wire6199 BUFx3_ASAP7_75t_L
wire6200 BUFx2_ASAP7_75t_SL
wire6201 BUFx3_ASAP7_75t_L
wire6202 BUFx2_ASAP7_75t_SL
wire6203 BUFx2_ASAP7_75t_L
wire6204 BUFx3_ASAP7_75t_L
wire6205 BUFx3_ASAP7_75t_L
wire6208 BUFx2_ASAP7_75t_L
wire6212 BUFx3_ASAP7_75t_L
wire6213 BUFx4f_ASAP7_75t_L
wire6217 BUFx4f_ASAP7_75t_L
wire6219 BUFx4f_ASAP7_75t_L
wire6221 BUFx2_ASAP7_75t_L
wire6223 BUFx3_ASAP7_75t_L
wire6224 BUFx2_ASAP7_75t_SL
wire6225 BUFx2_ASAP7_75t_L
wire6226 BUFx2_ASAP7_75t_L
wire6228 BUFx2_ASAP7_75t_L
wire6230 BUFx2_ASAP7_75t_L
wire6232 BUFx3_ASAP7_75t_L
wire6233 BUFx3_ASAP7_75t_L
wire6234 BUFx3_ASAP7_75t_L
wire6236 BUFx3_ASAP7_75t_L
wire6237 BUFx3_ASAP7_75t_L
wire6238 BUFx3_ASAP7_75t_L
wire6240 BUFx3_ASAP7_75t_L
wire6242 BUFx3_ASAP7_75t_L
wire6244 BUFx3_ASAP7_75t_L
wire6245 BUFx2_ASAP7_75t_L
wire6246 BUFx3_ASAP7_75t_L
wire6248 BUFx3_ASAP7_75t_L
wire6250 BUFx3_ASAP7_75t_L
wire6252 BUFx3_ASAP7_75t_L
wire6254 BUFx3_ASAP7_75t_L
wire6256 BUFx3_ASAP7_75t_L
wire6258 BUFx3_ASAP7_75t_L
wire6260 BUFx3_ASAP7_75t_L
wire6262 BUFx3_ASAP7_75t_L
wire6264 BUFx3_ASAP7_75t_L
wire6266 BUFx3_ASAP7_75t_L
wire6268 BUFx3_ASAP7_75t_L
wire6269 BUFx3_ASAP7_75t_L
wire6271 BUFx3_ASAP7_75t_L
wire6272 BUFx3_ASAP7_75t_L
wire6273 BUFx3_ASAP7_75t_L
wire6275 BUFx3_ASAP7_75t_L
wire6277 BUFx3_ASAP7_75t_L
wire6278 BUFx3_ASAP7_75t_L
wire6279 BUFx3_ASAP7_75t_L
wire6280 BUFx3_ASAP7_75t_L
wire6281 BUFx3_ASAP7_75t_L
wire6283 BUFx2_ASAP7_75t_SL
wire6284 BUFx2_ASAP7_75t_L
wire6285 BUFx3_ASAP7_75t_L
wire6287 BUFx3_ASAP7_75t_L
wire6289 BUFx3_ASAP7_75t_L
wire6292 BUFx2_ASAP7_75t_L
wire6293 BUFx3_ASAP7_75t_L
wire6295 BUFx2_ASAP7_75t_L
wire6296 BUFx3_ASAP7_75t_L
wire6300 BUFx2_ASAP7_75t_L
wire6302 BUFx3_ASAP7_75t_L
wire6303 BUFx3_ASAP7_75t_L
wire6306 BUFx3_ASAP7_75t_L
wire6307 BUFx3_ASAP7_75t_L
wire6308 BUFx2_ASAP7_75t_L
wire6309 BUFx3_ASAP7_75t_L
wire6310 BUFx2_ASAP7_75t_L
wire6311 BUFx3_ASAP7_75t_L
wire6312 BUFx2_ASAP7_75t_L
wire6313 BUFx2_ASAP7_75t_SL
wire6314 BUFx2_ASAP7_75t_L
wire6315 BUFx3_ASAP7_75t_L
wire6317 BUFx3_ASAP7_75t_L
wire6318 BUFx3_ASAP7_75t_L
wire6324 BUFx3_ASAP7_75t_L
wire6325 BUFx2_ASAP7_75t_L
wire6326 BUFx2_ASAP7_75t_L
wire6328 BUFx3_ASAP7_75t_SL
wire6330 BUFx3_ASAP7_75t_L
wire6332 BUFx2_ASAP7_75t_SL
wire6333 BUFx2_ASAP7_75t_L
wire6334 BUFx3_ASAP7_75t_L
wire6335 BUFx3_ASAP7_75t_L
wire6336 BUFx3_ASAP7_75t_L
wire6337 BUFx3_ASAP7_75t_L
wire6338 BUFx3_ASAP7_75t_L
wire6339 BUFx3_ASAP7_75t_L
wire6340 BUFx2_ASAP7_75t_L
wire6342 BUFx3_ASAP7_75t_L
wire6343 BUFx2_ASAP7_75t_L
wire6345 BUFx3_ASAP7_75t_L
wire6346 BUFx2_ASAP7_75t_L
wire6348 BUFx2_ASAP7_75t_L
wire6350 BUFx3_ASAP7_75t_L
wire6351 BUFx3_ASAP7_75t_L
wire6352 BUFx2_ASAP7_75t_L
wire6354 BUFx2_ASAP7_75t_L
wire6355 BUFx2_ASAP7_75t_L
wire6356 BUFx2_ASAP7_75t_SL
wire6357 BUFx2_ASAP7_75t_L
wire6358 BUFx2_ASAP7_75t_L
wire6360 BUFx3_ASAP7_75t_L
wire6362 BUFx2_ASAP7_75t_L
wire6364 BUFx3_ASAP7_75t_L
wire6366 BUFx2_ASAP7_75t_L
wire6368 BUFx2_ASAP7_75t_L
wire6375 BUFx2_ASAP7_75t_L
wire6377 BUFx2_ASAP7_75t_SL
wire6378 BUFx2_ASAP7_75t_L
wire6379 BUFx3_ASAP7_75t_SL
wire6380 BUFx2_ASAP7_75t_SL
wire6381 BUFx2_ASAP7_75t_L
wire6382 BUFx3_ASAP7_75t_SL
wire6383 BUFx3_ASAP7_75t_SL
wire6384 BUFx3_ASAP7_75t_SL
wire6385 BUFx3_ASAP7_75t_SL
wire6386 BUFx3_ASAP7_75t_L
wire6387 BUFx3_ASAP7_75t_L
wire6388 BUFx3_ASAP7_75t_L
wire6389 BUFx3_ASAP7_75t_L
wire6390 BUFx3_ASAP7_75t_L
wire6391 BUFx3_ASAP7_75t_L
wire6392 BUFx3_ASAP7_75t_L
wire6393 BUFx3_ASAP7_75t_L
wire6394 BUFx3_ASAP7_75t_L
wire6395 BUFx3_ASAP7_75t_L
wire6396 BUFx3_ASAP7_75t_L
wire6397 BUFx3_ASAP7_75t_L
wire6398 BUFx3_ASAP7_75t_L
wire6399 BUFx3_ASAP7_75t_L
wire6400 BUFx3_ASAP7_75t_L
wire6401 BUFx3_ASAP7_75t_L
wire6402 BUFx3_ASAP7_75t_L
wire6403 BUFx3_ASAP7_75t_L
wire6404 BUFx3_ASAP7_75t_L
wire6405 BUFx3_ASAP7_75t_L
wire6406 BUFx3_ASAP7_75t_L
wire6541 BUFx3_ASAP7_75t_L
wire6542 BUFx4f_ASAP7_75t_L
wire6548 BUFx2_ASAP7_75t_L
wire6549 BUFx3_ASAP7_75t_L
wire6550 BUFx3_ASAP7_75t_L
wire6552 BUFx4f_ASAP7_75t_L
wire6553 BUFx3_ASAP7_75t_L
wire6555 BUFx2_ASAP7_75t_L
wire6556 BUFx2_ASAP7_75t_L
wire6557 BUFx2_ASAP7_75t_L
wire6558 BUFx3_ASAP7_75t_L
wire6559 BUFx2_ASAP7_75t_L
wire6560 BUFx3_ASAP7_75t_L

## Resized (instance, from, to)
_36231_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_R
_37511_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_38004_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_42254_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_42284_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_42343_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_42387_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_42671_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_43048_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43057_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43136_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43174_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43346_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_43459_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43541_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43910_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_43917_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_43918_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_43934_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_43957_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_R
_44072_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44132_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44167_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_44334_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44518_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44555_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_45651_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_45742_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_45869_ INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R
_47003_ AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_R
_47005_ AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_R
_47011_ AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_R
_47013_ AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_R
_47031_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_52474_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_54359_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_54491_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_R
_54540_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_R
_57670_ BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_SL
_57681_ AO221x2_ASAP7_75t_L AO221x2_ASAP7_75t_SL
_57694_ BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
_57721_ AO221x1_ASAP7_75t_L AO221x2_ASAP7_75t_R
_57739_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_57751_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_57824_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_57836_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_57854_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_57876_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_57882_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_R
_57889_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_R
_57891_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_57897_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_R
_57914_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_57930_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_57955_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_58301_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_58341_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59208_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59257_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59297_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59307_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59327_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59339_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59345_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59394_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59424_ AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_R
_59460_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59509_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59526_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_59556_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_59675_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59685_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59689_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59731_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59738_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59796_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59822_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59888_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59890_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_61585_ INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R
_61589_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_R
_61658_ NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_R
input66 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
load_slew2232 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire1176 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
wire1177 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
wire2229 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire2230 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire2233 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
wire2234 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire2235 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire2236 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3092 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3093 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3095 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3096 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3097 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3098 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3100 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire558 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire559 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL

## Moved (instance, cell, from, to)
_36231_ NAND2x2_ASAP7_75t_R (135.054 82.62 R0) (135.054 82.89 MX)
_42254_ INVx2_ASAP7_75t_R (144.612 137.97 MX) (144.558 137.97 MX)
_42671_ BUFx3_ASAP7_75t_R (121.338 137.43 MX) (121.284 137.43 MX)
_43136_ INVx2_ASAP7_75t_R (114.372 141.48 R0) (114.318 141.48 R0)
_43541_ INVx2_ASAP7_75t_R (115.992 138.78 R0) (115.83 138.78 R0)
_43934_ BUFx3_ASAP7_75t_R (173.664 19.17 MX) (173.664 18.9 R0)
_43957_ NAND2x2_ASAP7_75t_R (175.5 24.03 MX) (175.284 24.03 MX)
_44072_ BUFx3_ASAP7_75t_R (175.014 16.47 MX) (174.96 16.47 MX)
_44132_ BUFx3_ASAP7_75t_R (174.69 17.82 R0) (174.69 17.55 MX)
_44518_ BUFx3_ASAP7_75t_R (164.268 15.66 R0) (164.214 15.66 R0)
_47011_ AND3x2_ASAP7_75t_R (194.022 142.83 MX) (193.968 142.83 MX)
_47013_ AND3x2_ASAP7_75t_R (196.074 141.75 MX) (196.074 142.02 R0)
_54491_ NAND2x2_ASAP7_75t_R (132.624 120.69 MX) (132.408 120.69 MX)
_57739_ INVx2_ASAP7_75t_R (198.72 139.59 MX) (198.666 139.59 MX)
_57889_ NOR2x2_ASAP7_75t_R (127.224 144.45 MX) (127.008 144.45 MX)
_57891_ INVx2_ASAP7_75t_R (201.042 138.24 R0) (200.988 138.24 R0)
_57914_ INVx2_ASAP7_75t_R (186.3 139.32 R0) (186.246 139.32 R0)
_58301_ INVx2_ASAP7_75t_R (391.932 161.46 R0) (391.932 161.73 MX)
_59208_ BUFx3_ASAP7_75t_R (174.42 18.09 MX) (174.96 18.09 MX)
_59257_ BUFx3_ASAP7_75t_R (171.666 13.77 MX) (171.612 13.77 MX)
_59297_ BUFx3_ASAP7_75t_R (177.606 14.31 MX) (177.552 14.31 MX)
_59307_ BUFx3_ASAP7_75t_R (175.014 19.17 MX) (175.068 18.9 R0)
_59394_ BUFx3_ASAP7_75t_R (173.88 18.36 R0) (173.934 17.82 R0)
_59424_ AND2x4_ASAP7_75t_R (175.176 17.01 MX) (175.176 16.74 R0)
_59460_ BUFx3_ASAP7_75t_R (176.904 19.71 MX) (176.742 19.71 MX)
_59675_ INVx2_ASAP7_75t_R (116.262 138.78 R0) (116.316 138.78 R0)
_59685_ INVx2_ASAP7_75t_R (135.864 138.51 MX) (135.648 138.24 R0)
_59738_ BUFx3_ASAP7_75t_R (138.078 138.78 R0) (137.7 138.78 R0)
_59888_ BUFx3_ASAP7_75t_R (139.05 45.63 MX) (138.996 45.63 MX)

## Removed (instance, cell)
