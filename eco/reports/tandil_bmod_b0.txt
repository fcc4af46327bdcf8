# tandil_bmod_b0: written by eco/eco_report.py from the sign-off runs build/signoff/top and build/signoff/tandil_bmod_b0_release

## Verdicts
before  PASS
after   PASS

## Worst setup slack (ps)
mode   corner  before    after
func   SS          4.7      8.7
func   TT        156.8    169.9
func   FF        211.4    218.8
shift  SS        178.4    214.0
shift  TT        369.6    390.6
shift  FF        476.1    487.6

## Counts
start instances  41265
added            817
resized          99
moved            29
removed          0

## Added (instance, cell)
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
eco_slew6530 BUFx4_ASAP7_75t_L
eco_slew6531 BUFx4_ASAP7_75t_L
eco_slew6532 BUFx4_ASAP7_75t_L
eco_slew6533 BUFx4_ASAP7_75t_L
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
hold6460 BUFx2_ASAP7_75t_R
hold6461 BUFx2_ASAP7_75t_R
hold6462 BUFx2_ASAP7_75t_R
hold6463 BUFx2_ASAP7_75t_R
hold6571 BUFx2_ASAP7_75t_R
load_slew5765 BUFx3_ASAP7_75t_L
load_slew5774 BUFx3_ASAP7_75t_L
load_slew5776 BUFx2_ASAP7_75t_L
load_slew5777 BUFx2_ASAP7_75t_L
load_slew5778 BUFx2_ASAP7_75t_L
load_slew5779 BUFx2_ASAP7_75t_L
load_slew5783 BUFx4f_ASAP7_75t_L
load_slew5790 BUFx3_ASAP7_75t_L
load_slew5797 BUFx2_ASAP7_75t_L
load_slew5798 BUFx2_ASAP7_75t_L
load_slew5799 BUFx3_ASAP7_75t_L
load_slew5800 BUFx3_ASAP7_75t_L
load_slew5801 BUFx3_ASAP7_75t_SL
load_slew5802 BUFx4f_ASAP7_75t_L
load_slew5818 BUFx3_ASAP7_75t_L
load_slew5819 BUFx3_ASAP7_75t_L
load_slew5820 BUFx3_ASAP7_75t_L
load_slew5821 BUFx2_ASAP7_75t_SL
load_slew5823 BUFx2_ASAP7_75t_L
load_slew5825 BUFx3_ASAP7_75t_L
load_slew5826 BUFx3_ASAP7_75t_L
load_slew5830 BUFx3_ASAP7_75t_L
load_slew5832 BUFx3_ASAP7_75t_SL
load_slew5833 BUFx4f_ASAP7_75t_L
load_slew5834 BUFx3_ASAP7_75t_SL
load_slew5835 BUFx3_ASAP7_75t_SL
load_slew5836 BUFx4f_ASAP7_75t_L
load_slew5837 BUFx3_ASAP7_75t_SL
load_slew5841 BUFx3_ASAP7_75t_L
load_slew5862 BUFx3_ASAP7_75t_SL
load_slew5864 BUFx3_ASAP7_75t_L
load_slew5867 BUFx4f_ASAP7_75t_L
load_slew5868 BUFx4f_ASAP7_75t_L
load_slew5869 BUFx3_ASAP7_75t_L
load_slew5871 BUFx3_ASAP7_75t_SL
load_slew5872 BUFx2_ASAP7_75t_L
load_slew5877 BUFx3_ASAP7_75t_L
load_slew5878 BUFx3_ASAP7_75t_L
load_slew5880 BUFx3_ASAP7_75t_SL
load_slew5884 BUFx3_ASAP7_75t_SL
load_slew5885 BUFx4f_ASAP7_75t_L
load_slew5886 BUFx3_ASAP7_75t_SL
load_slew5889 BUFx3_ASAP7_75t_L
load_slew5891 BUFx2_ASAP7_75t_SL
load_slew5897 BUFx3_ASAP7_75t_SL
load_slew5898 BUFx2_ASAP7_75t_L
load_slew5902 BUFx3_ASAP7_75t_L
load_slew5903 BUFx3_ASAP7_75t_SL
load_slew5906 BUFx4f_ASAP7_75t_L
load_slew5908 BUFx3_ASAP7_75t_L
load_slew5909 BUFx4f_ASAP7_75t_L
load_slew5911 BUFx3_ASAP7_75t_L
load_slew5912 BUFx3_ASAP7_75t_L
load_slew5913 BUFx3_ASAP7_75t_L
load_slew5915 BUFx3_ASAP7_75t_L
load_slew5916 BUFx3_ASAP7_75t_L
load_slew5918 BUFx4f_ASAP7_75t_L
load_slew5919 BUFx3_ASAP7_75t_SL
load_slew5921 BUFx3_ASAP7_75t_L
load_slew5922 BUFx3_ASAP7_75t_L
load_slew5923 BUFx4f_ASAP7_75t_L
load_slew5926 BUFx3_ASAP7_75t_L
load_slew5928 BUFx4f_ASAP7_75t_L
load_slew5929 BUFx3_ASAP7_75t_L
load_slew5930 BUFx4f_ASAP7_75t_L
load_slew5932 BUFx3_ASAP7_75t_L
load_slew5934 BUFx3_ASAP7_75t_SL
load_slew5937 BUFx3_ASAP7_75t_SL
load_slew5938 BUFx4f_ASAP7_75t_L
load_slew5939 BUFx3_ASAP7_75t_L
load_slew5940 BUFx4f_ASAP7_75t_L
load_slew5941 BUFx2_ASAP7_75t_SL
load_slew5943 BUFx4f_ASAP7_75t_L
load_slew5945 BUFx4f_ASAP7_75t_L
load_slew5946 BUFx4f_ASAP7_75t_L
load_slew5948 BUFx3_ASAP7_75t_SL
load_slew5949 BUFx4f_ASAP7_75t_L
load_slew5950 BUFx3_ASAP7_75t_SL
load_slew5952 BUFx3_ASAP7_75t_L
load_slew5953 BUFx4f_ASAP7_75t_L
load_slew5955 BUFx3_ASAP7_75t_L
load_slew5965 BUFx2_ASAP7_75t_L
load_slew5968 BUFx4f_ASAP7_75t_L
load_slew5969 BUFx3_ASAP7_75t_L
load_slew5970 BUFx2_ASAP7_75t_L
load_slew5971 BUFx2_ASAP7_75t_L
load_slew5973 BUFx4f_ASAP7_75t_L
load_slew5974 BUFx3_ASAP7_75t_L
load_slew5975 BUFx4f_ASAP7_75t_L
load_slew5976 BUFx3_ASAP7_75t_SL
load_slew5978 BUFx3_ASAP7_75t_SL
load_slew5984 BUFx3_ASAP7_75t_L
load_slew5986 BUFx3_ASAP7_75t_L
load_slew5987 BUFx2_ASAP7_75t_SL
load_slew5989 BUFx3_ASAP7_75t_L
load_slew5990 BUFx3_ASAP7_75t_L
load_slew5991 BUFx2_ASAP7_75t_SL
load_slew5993 BUFx3_ASAP7_75t_L
load_slew5995 BUFx3_ASAP7_75t_L
load_slew5998 BUFx4f_ASAP7_75t_L
load_slew5999 BUFx3_ASAP7_75t_L
load_slew6001 BUFx3_ASAP7_75t_L
load_slew6002 BUFx4f_ASAP7_75t_L
load_slew6003 BUFx3_ASAP7_75t_SL
load_slew6005 BUFx3_ASAP7_75t_L
load_slew6007 BUFx3_ASAP7_75t_SL
load_slew6008 BUFx4f_ASAP7_75t_L
load_slew6011 BUFx3_ASAP7_75t_L
load_slew6012 BUFx3_ASAP7_75t_L
load_slew6013 BUFx3_ASAP7_75t_L
load_slew6015 BUFx3_ASAP7_75t_L
load_slew6017 BUFx4f_ASAP7_75t_L
load_slew6021 BUFx3_ASAP7_75t_L
load_slew6022 BUFx3_ASAP7_75t_SL
load_slew6023 BUFx4f_ASAP7_75t_L
load_slew6027 BUFx4f_ASAP7_75t_L
load_slew6028 BUFx4f_ASAP7_75t_L
load_slew6030 BUFx3_ASAP7_75t_L
load_slew6032 BUFx2_ASAP7_75t_SL
load_slew6033 BUFx3_ASAP7_75t_L
load_slew6036 BUFx2_ASAP7_75t_SL
load_slew6039 BUFx3_ASAP7_75t_L
load_slew6040 BUFx3_ASAP7_75t_SL
load_slew6041 BUFx3_ASAP7_75t_L
load_slew6042 BUFx2_ASAP7_75t_SL
load_slew6044 BUFx3_ASAP7_75t_L
load_slew6046 BUFx3_ASAP7_75t_L
load_slew6048 BUFx4f_ASAP7_75t_L
load_slew6049 BUFx3_ASAP7_75t_L
load_slew6050 BUFx3_ASAP7_75t_L
load_slew6051 BUFx3_ASAP7_75t_SL
load_slew6052 BUFx3_ASAP7_75t_L
load_slew6053 BUFx3_ASAP7_75t_SL
load_slew6055 BUFx3_ASAP7_75t_SL
load_slew6056 BUFx3_ASAP7_75t_SL
load_slew6057 BUFx3_ASAP7_75t_SL
load_slew6058 BUFx3_ASAP7_75t_L
load_slew6059 BUFx3_ASAP7_75t_L
load_slew6060 BUFx4f_ASAP7_75t_L
load_slew6061 BUFx3_ASAP7_75t_SL
load_slew6063 BUFx3_ASAP7_75t_L
load_slew6064 BUFx3_ASAP7_75t_L
load_slew6066 BUFx3_ASAP7_75t_L
load_slew6070 BUFx4f_ASAP7_75t_L
load_slew6071 BUFx3_ASAP7_75t_SL
load_slew6074 BUFx3_ASAP7_75t_L
load_slew6076 BUFx3_ASAP7_75t_L
load_slew6078 BUFx2_ASAP7_75t_SL
load_slew6079 BUFx3_ASAP7_75t_L
load_slew6080 BUFx3_ASAP7_75t_SL
load_slew6082 BUFx2_ASAP7_75t_SL
load_slew6084 BUFx2_ASAP7_75t_L
load_slew6087 BUFx3_ASAP7_75t_L
load_slew6088 BUFx3_ASAP7_75t_SL
load_slew6090 BUFx2_ASAP7_75t_L
load_slew6092 BUFx2_ASAP7_75t_L
load_slew6093 BUFx2_ASAP7_75t_L
load_slew6094 BUFx2_ASAP7_75t_L
load_slew6096 BUFx3_ASAP7_75t_L
load_slew6097 BUFx2_ASAP7_75t_L
load_slew6098 BUFx3_ASAP7_75t_L
load_slew6100 BUFx3_ASAP7_75t_L
load_slew6104 BUFx2_ASAP7_75t_SL
load_slew6105 BUFx2_ASAP7_75t_L
load_slew6106 BUFx3_ASAP7_75t_L
load_slew6107 BUFx2_ASAP7_75t_L
load_slew6108 BUFx3_ASAP7_75t_L
load_slew6109 BUFx3_ASAP7_75t_L
load_slew6110 BUFx2_ASAP7_75t_L
load_slew6112 BUFx3_ASAP7_75t_L
load_slew6114 BUFx2_ASAP7_75t_SL
load_slew6116 BUFx3_ASAP7_75t_L
load_slew6118 BUFx2_ASAP7_75t_L
load_slew6119 BUFx3_ASAP7_75t_L
load_slew6120 BUFx3_ASAP7_75t_L
load_slew6121 BUFx2_ASAP7_75t_SL
load_slew6122 BUFx4f_ASAP7_75t_L
load_slew6124 BUFx3_ASAP7_75t_L
load_slew6125 BUFx3_ASAP7_75t_SL
load_slew6126 BUFx4f_ASAP7_75t_L
load_slew6127 BUFx4f_ASAP7_75t_L
load_slew6128 BUFx4f_ASAP7_75t_L
load_slew6130 BUFx3_ASAP7_75t_L
load_slew6135 BUFx2_ASAP7_75t_SL
load_slew6137 BUFx4f_ASAP7_75t_L
load_slew6139 BUFx3_ASAP7_75t_L
load_slew6140 BUFx3_ASAP7_75t_L
load_slew6141 BUFx3_ASAP7_75t_L
load_slew6142 BUFx3_ASAP7_75t_L
load_slew6143 BUFx3_ASAP7_75t_L
load_slew6144 BUFx2_ASAP7_75t_SL
load_slew6145 BUFx3_ASAP7_75t_SL
load_slew6147 BUFx3_ASAP7_75t_L
load_slew6150 BUFx3_ASAP7_75t_L
load_slew6151 BUFx3_ASAP7_75t_L
load_slew6161 BUFx3_ASAP7_75t_L
load_slew6166 BUFx3_ASAP7_75t_L
load_slew6170 BUFx3_ASAP7_75t_L
load_slew6172 BUFx3_ASAP7_75t_L
load_slew6173 BUFx2_ASAP7_75t_L
load_slew6174 BUFx2_ASAP7_75t_L
load_slew6178 BUFx4f_ASAP7_75t_L
load_slew6181 BUFx4f_ASAP7_75t_L
load_slew6182 BUFx4f_ASAP7_75t_L
load_slew6184 BUFx3_ASAP7_75t_SL
load_slew6186 BUFx2_ASAP7_75t_SL
load_slew6187 BUFx3_ASAP7_75t_L
load_slew6188 BUFx3_ASAP7_75t_L
load_slew6195 BUFx3_ASAP7_75t_L
load_slew6205 BUFx2_ASAP7_75t_L
load_slew6206 BUFx3_ASAP7_75t_L
load_slew6208 BUFx2_ASAP7_75t_L
load_slew6209 BUFx3_ASAP7_75t_L
load_slew6210 BUFx4f_ASAP7_75t_L
load_slew6213 BUFx3_ASAP7_75t_L
load_slew6214 BUFx2_ASAP7_75t_L
load_slew6215 BUFx2_ASAP7_75t_L
load_slew6217 BUFx3_ASAP7_75t_L
load_slew6219 BUFx3_ASAP7_75t_SL
load_slew6221 BUFx2_ASAP7_75t_L
load_slew6226 BUFx2_ASAP7_75t_L
load_slew6228 BUFx2_ASAP7_75t_L
load_slew6230 BUFx2_ASAP7_75t_L
load_slew6234 BUFx2_ASAP7_75t_L
load_slew6238 BUFx3_ASAP7_75t_L
load_slew6240 BUFx2_ASAP7_75t_L
load_slew6242 BUFx2_ASAP7_75t_L
load_slew6246 BUFx2_ASAP7_75t_L
load_slew6248 BUFx2_ASAP7_75t_L
load_slew6250 BUFx3_ASAP7_75t_L
load_slew6252 BUFx2_ASAP7_75t_L
load_slew6254 BUFx2_ASAP7_75t_L
load_slew6256 BUFx3_ASAP7_75t_L
load_slew6258 BUFx2_ASAP7_75t_L
load_slew6260 BUFx2_ASAP7_75t_L
load_slew6262 BUFx3_ASAP7_75t_L
load_slew6264 BUFx3_ASAP7_75t_L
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
load_slew6536 BUFx4f_ASAP7_75t_L
load_slew6537 BUFx2_ASAP7_75t_SL
load_slew6539 BUFx4f_ASAP7_75t_L
load_slew6540 BUFx3_ASAP7_75t_L
load_slew6541 BUFx3_ASAP7_75t_L
load_slew6542 BUFx3_ASAP7_75t_L
load_slew6543 BUFx3_ASAP7_75t_L
load_slew6544 BUFx3_ASAP7_75t_SL
load_slew6545 BUFx3_ASAP7_75t_SL
load_slew6546 BUFx3_ASAP7_75t_L
load_slew6547 BUFx3_ASAP7_75t_L
load_slew6550 BUFx3_ASAP7_75t_L
load_slew6551 BUFx2_ASAP7_75t_L
load_slew6552 BUFx2_ASAP7_75t_L
load_slew6554 BUFx3_ASAP7_75t_L
load_slew6559 BUFx3_ASAP7_75t_L
load_slew6562 BUFx2_ASAP7_75t_L
load_slew6568 BUFx2_ASAP7_75t_L
load_slew6569 BUFx2_ASAP7_75t_L
wire5755 BUFx3_ASAP7_75t_L
wire5756 BUFx2_ASAP7_75t_L
wire5757 BUFx2_ASAP7_75t_L
wire5758 BUFx2_ASAP7_75t_L
wire5759 BUFx3_ASAP7_75t_SL
wire5760 BUFx3_ASAP7_75t_SL
wire5761 BUFx3_ASAP7_75t_L
wire5762 BUFx3_ASAP7_75t_L
wire5763 BUFx3_ASAP7_75t_L
wire5764 BUFx3_ASAP7_75t_L
wire5766 BUFx6f_ASAP7_75t_L
wire5767 BUFx3_ASAP7_75t_L
wire5768 BUFx3_ASAP7_75t_L
wire5769 BUFx3_ASAP7_75t_L
wire5770 BUFx3_ASAP7_75t_SL
wire5771 BUFx3_ASAP7_75t_L
wire5772 BUFx2_ASAP7_75t_SL
wire5773 BUFx2_ASAP7_75t_L
wire5775 BUFx4f_ASAP7_75t_L
wire5780 BUFx3_ASAP7_75t_SL
wire5781 BUFx4f_ASAP7_75t_L
wire5782 BUFx4f_ASAP7_75t_L
wire5784 BUFx3_ASAP7_75t_SL
wire5785 BUFx3_ASAP7_75t_L
wire5786 BUFx3_ASAP7_75t_SL
wire5787 BUFx3_ASAP7_75t_L
wire5788 BUFx3_ASAP7_75t_SL
wire5789 BUFx3_ASAP7_75t_SL
wire5791 BUFx4f_ASAP7_75t_L
wire5792 BUFx4f_ASAP7_75t_L
wire5793 BUFx4f_ASAP7_75t_L
wire5794 BUFx3_ASAP7_75t_L
wire5795 BUFx2_ASAP7_75t_L
wire5796 BUFx6f_ASAP7_75t_L
wire5803 BUFx3_ASAP7_75t_SL
wire5804 BUFx3_ASAP7_75t_L
wire5805 BUFx3_ASAP7_75t_L
wire5806 BUFx3_ASAP7_75t_L
wire5807 BUFx3_ASAP7_75t_L
wire5808 BUFx3_ASAP7_75t_L
wire5809 BUFx3_ASAP7_75t_L
wire5810 BUFx3_ASAP7_75t_SL
wire5811 BUFx3_ASAP7_75t_SL
wire5812 BUFx3_ASAP7_75t_SL
wire5813 BUFx3_ASAP7_75t_SL
wire5814 BUFx3_ASAP7_75t_SL
wire5815 BUFx3_ASAP7_75t_L
wire5816 BUFx3_ASAP7_75t_SL
wire5817 BUFx3_ASAP7_75t_L
wire5822 BUFx4f_ASAP7_75t_L
wire5824 BUFx3_ASAP7_75t_L
wire5827 BUFx6f_ASAP7_75t_L
wire5828 BUFx4f_ASAP7_75t_L
wire5829 BUFx3_ASAP7_75t_SL
wire5831 BUFx3_ASAP7_75t_L
wire5838 BUFx2_ASAP7_75t_SL
wire5839 BUFx2_ASAP7_75t_L
wire5840 BUFx4f_ASAP7_75t_L
wire5842 BUFx4f_ASAP7_75t_L
wire5843 BUFx4f_ASAP7_75t_L
wire5844 BUFx3_ASAP7_75t_L
wire5845 BUFx2_ASAP7_75t_SL
wire5846 BUFx2_ASAP7_75t_SL
wire5847 BUFx3_ASAP7_75t_SL
wire5848 BUFx3_ASAP7_75t_L
wire5849 BUFx3_ASAP7_75t_SL
wire5850 BUFx3_ASAP7_75t_L
wire5851 BUFx3_ASAP7_75t_SL
wire5852 BUFx3_ASAP7_75t_L
wire5853 BUFx3_ASAP7_75t_SL
wire5854 BUFx3_ASAP7_75t_L
wire5855 BUFx3_ASAP7_75t_SL
wire5856 BUFx3_ASAP7_75t_SL
wire5857 BUFx3_ASAP7_75t_SL
wire5858 BUFx3_ASAP7_75t_L
wire5859 BUFx3_ASAP7_75t_SL
wire5860 BUFx3_ASAP7_75t_L
wire5861 BUFx4f_ASAP7_75t_L
wire5863 BUFx4f_ASAP7_75t_L
wire5865 BUFx4f_ASAP7_75t_L
wire5866 BUFx3_ASAP7_75t_SL
wire5870 BUFx4f_ASAP7_75t_L
wire5873 BUFx3_ASAP7_75t_L
wire5874 BUFx6f_ASAP7_75t_L
wire5875 BUFx4f_ASAP7_75t_L
wire5876 BUFx4f_ASAP7_75t_L
wire5879 BUFx4f_ASAP7_75t_L
wire5881 BUFx4f_ASAP7_75t_L
wire5882 BUFx4f_ASAP7_75t_L
wire5883 BUFx4f_ASAP7_75t_L
wire5887 BUFx4f_ASAP7_75t_L
wire5888 BUFx4f_ASAP7_75t_L
wire5890 BUFx4f_ASAP7_75t_L
wire5892 BUFx2_ASAP7_75t_SL
wire5893 BUFx3_ASAP7_75t_L
wire5894 BUFx2_ASAP7_75t_SL
wire5895 BUFx3_ASAP7_75t_L
wire5896 BUFx4f_ASAP7_75t_L
wire5899 BUFx2_ASAP7_75t_L
wire5900 BUFx4f_ASAP7_75t_L
wire5901 BUFx4f_ASAP7_75t_L
wire5904 BUFx3_ASAP7_75t_SL
wire5905 BUFx4f_ASAP7_75t_L
wire5907 BUFx4f_ASAP7_75t_L
wire5910 BUFx4f_ASAP7_75t_L
wire5914 BUFx3_ASAP7_75t_L
wire5917 BUFx3_ASAP7_75t_L
wire5920 BUFx3_ASAP7_75t_L
wire5924 BUFx4f_ASAP7_75t_L
wire5925 BUFx4f_ASAP7_75t_L
wire5927 BUFx4f_ASAP7_75t_L
wire5931 BUFx3_ASAP7_75t_L
wire5933 BUFx4f_ASAP7_75t_L
wire5935 BUFx6f_ASAP7_75t_L
wire5936 BUFx4f_ASAP7_75t_L
wire5942 BUFx4f_ASAP7_75t_L
wire5944 BUFx4f_ASAP7_75t_L
wire5947 BUFx4f_ASAP7_75t_L
wire5951 BUFx4f_ASAP7_75t_L
wire5954 BUFx4f_ASAP7_75t_L
wire5956 BUFx3_ASAP7_75t_L
wire5957 BUFx2_ASAP7_75t_SL
wire5958 BUFx2_ASAP7_75t_L
wire5959 BUFx3_ASAP7_75t_L
wire5960 BUFx2_ASAP7_75t_SL
wire5961 BUFx2_ASAP7_75t_L
wire5962 BUFx3_ASAP7_75t_L
wire5963 BUFx3_ASAP7_75t_L
wire5964 BUFx2_ASAP7_75t_L
wire5966 BUFx2_ASAP7_75t_SL
wire5967 BUFx3_ASAP7_75t_L
wire5972 BUFx2_ASAP7_75t_L
wire5977 BUFx4f_ASAP7_75t_L
wire5979 BUFx3_ASAP7_75t_L
wire5980 BUFx3_ASAP7_75t_L
wire5981 BUFx3_ASAP7_75t_L
wire5982 BUFx3_ASAP7_75t_L
wire5983 BUFx4f_ASAP7_75t_L
wire5985 BUFx4f_ASAP7_75t_L
wire5988 BUFx4f_ASAP7_75t_L
wire5992 BUFx4f_ASAP7_75t_L
wire5994 BUFx4f_ASAP7_75t_L
wire5996 BUFx4f_ASAP7_75t_L
wire5997 BUFx4f_ASAP7_75t_L
wire6000 BUFx4f_ASAP7_75t_L
wire6004 BUFx4f_ASAP7_75t_L
wire6006 BUFx4f_ASAP7_75t_L
wire6009 BUFx4f_ASAP7_75t_L
wire6010 BUFx4f_ASAP7_75t_L
wire6014 BUFx3_ASAP7_75t_L
wire6016 BUFx3_ASAP7_75t_L
wire6018 BUFx3_ASAP7_75t_L
wire6019 BUFx4f_ASAP7_75t_L
wire6020 BUFx4f_ASAP7_75t_L
wire6024 BUFx3_ASAP7_75t_L
wire6025 BUFx4f_ASAP7_75t_L
wire6026 BUFx4f_ASAP7_75t_L
wire6029 BUFx4f_ASAP7_75t_L
wire6031 BUFx4f_ASAP7_75t_L
wire6034 BUFx4f_ASAP7_75t_L
wire6035 BUFx4f_ASAP7_75t_L
wire6037 BUFx3_ASAP7_75t_L
wire6038 BUFx4f_ASAP7_75t_L
wire6043 BUFx4f_ASAP7_75t_L
wire6045 BUFx3_ASAP7_75t_L
wire6047 BUFx6f_ASAP7_75t_L
wire6054 BUFx4f_ASAP7_75t_L
wire6062 BUFx4f_ASAP7_75t_L
wire6065 BUFx4f_ASAP7_75t_L
wire6067 BUFx4f_ASAP7_75t_L
wire6068 BUFx3_ASAP7_75t_SL
wire6069 BUFx4f_ASAP7_75t_L
wire6072 BUFx4f_ASAP7_75t_L
wire6073 BUFx4f_ASAP7_75t_L
wire6075 BUFx3_ASAP7_75t_L
wire6077 BUFx3_ASAP7_75t_SL
wire6081 BUFx3_ASAP7_75t_L
wire6083 BUFx2_ASAP7_75t_L
wire6085 BUFx6f_ASAP7_75t_L
wire6086 BUFx6f_ASAP7_75t_L
wire6089 BUFx2_ASAP7_75t_L
wire6091 BUFx3_ASAP7_75t_L
wire6095 BUFx2_ASAP7_75t_L
wire6099 BUFx4f_ASAP7_75t_L
wire6101 BUFx4f_ASAP7_75t_L
wire6102 BUFx4f_ASAP7_75t_L
wire6103 BUFx3_ASAP7_75t_L
wire6111 BUFx4f_ASAP7_75t_L
wire6113 BUFx3_ASAP7_75t_L
wire6115 BUFx2_ASAP7_75t_L
wire6117 BUFx2_ASAP7_75t_L
wire6123 BUFx4f_ASAP7_75t_L
wire6129 BUFx4f_ASAP7_75t_L
wire6131 BUFx3_ASAP7_75t_L
wire6132 BUFx4f_ASAP7_75t_L
wire6133 BUFx4f_ASAP7_75t_L
wire6134 BUFx4f_ASAP7_75t_L
wire6136 BUFx3_ASAP7_75t_L
wire6138 BUFx3_ASAP7_75t_L
wire6146 BUFx3_ASAP7_75t_L
wire6148 BUFx4f_ASAP7_75t_L
wire6149 BUFx4f_ASAP7_75t_L
wire6152 BUFx3_ASAP7_75t_L
wire6153 BUFx3_ASAP7_75t_L
wire6154 BUFx3_ASAP7_75t_L
wire6155 BUFx3_ASAP7_75t_L
wire6156 BUFx3_ASAP7_75t_L
wire6157 BUFx3_ASAP7_75t_L
wire6158 BUFx3_ASAP7_75t_L
wire6159 BUFx3_ASAP7_75t_L
wire6160 BUFx3_ASAP7_75t_L
wire6162 BUFx3_ASAP7_75t_L
wire6163 BUFx3_ASAP7_75t_L
wire6164 BUFx3_ASAP7_75t_L
wire6165 BUFx3_ASAP7_75t_SL
wire6167 BUFx3_ASAP7_75t_SL
wire6168 BUFx4f_ASAP7_75t_L
wire6169 BUFx3_ASAP7_75t_SL
wire6171 BUFx3_ASAP7_75t_L
wire6175 BUFx3_ASAP7_75t_L
wire6176 BUFx3_ASAP7_75t_L
wire6177 BUFx4f_ASAP7_75t_L
wire6179 BUFx4f_ASAP7_75t_L
wire6180 BUFx3_ASAP7_75t_L
wire6183 BUFx4f_ASAP7_75t_L
wire6185 BUFx4f_ASAP7_75t_L
wire6189 BUFx4f_ASAP7_75t_L
wire6190 BUFx3_ASAP7_75t_L
wire6191 BUFx3_ASAP7_75t_L
wire6192 BUFx6f_ASAP7_75t_L
wire6193 BUFx2_ASAP7_75t_SL
wire6194 BUFx3_ASAP7_75t_L
wire6196 BUFx4f_ASAP7_75t_L
wire6197 BUFx2_ASAP7_75t_SL
wire6198 BUFx3_ASAP7_75t_L
wire6199 BUFx2_ASAP7_75t_SL
wire6200 BUFx3_ASAP7_75t_L
wire6201 BUFx2_ASAP7_75t_SL
wire6202 BUFx2_ASAP7_75t_L
wire6203 BUFx3_ASAP7_75t_L
wire6204 BUFx3_ASAP7_75t_L
wire6207 BUFx2_ASAP7_75t_L
wire6211 BUFx3_ASAP7_75t_L
wire6212 BUFx4f_ASAP7_75t_L
wire6216 BUFx4f_ASAP7_75t_L
wire6218 BUFx4f_ASAP7_75t_L
wire6220 BUFx2_ASAP7_75t_L
wire6222 BUFx3_ASAP7_75t_L
wire6223 BUFx2_ASAP7_75t_SL
wire6224 BUFx2_ASAP7_75t_L
wire6225 BUFx2_ASAP7_75t_L
wire6227 BUFx2_ASAP7_75t_L
wire6229 BUFx2_ASAP7_75t_L
wire6231 BUFx3_ASAP7_75t_L
wire6232 BUFx3_ASAP7_75t_L
wire6233 BUFx3_ASAP7_75t_L
wire6235 BUFx3_ASAP7_75t_L
wire6236 BUFx3_ASAP7_75t_L
wire6237 BUFx3_ASAP7_75t_L
wire6239 BUFx3_ASAP7_75t_L
wire6241 BUFx3_ASAP7_75t_L
wire6243 BUFx3_ASAP7_75t_L
wire6244 BUFx2_ASAP7_75t_L
wire6245 BUFx3_ASAP7_75t_L
wire6247 BUFx3_ASAP7_75t_L
wire6249 BUFx3_ASAP7_75t_L
wire6251 BUFx3_ASAP7_75t_L
wire6253 BUFx3_ASAP7_75t_L
wire6255 BUFx3_ASAP7_75t_L
wire6257 BUFx3_ASAP7_75t_L
wire6259 BUFx3_ASAP7_75t_L
wire6261 BUFx3_ASAP7_75t_L
wire6263 BUFx3_ASAP7_75t_L
wire6265 BUFx3_ASAP7_75t_L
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
wire6534 BUFx4f_ASAP7_75t_L
wire6535 BUFx3_ASAP7_75t_L
wire6538 BUFx4f_ASAP7_75t_L
wire6548 BUFx3_ASAP7_75t_L
wire6549 BUFx4f_ASAP7_75t_L
wire6553 BUFx2_ASAP7_75t_L
wire6555 BUFx3_ASAP7_75t_L
wire6556 BUFx3_ASAP7_75t_L
wire6557 BUFx3_ASAP7_75t_L
wire6558 BUFx2_ASAP7_75t_L
wire6560 BUFx4f_ASAP7_75t_L
wire6561 BUFx3_ASAP7_75t_L
wire6563 BUFx2_ASAP7_75t_L
wire6564 BUFx2_ASAP7_75t_L
wire6565 BUFx2_ASAP7_75t_L
wire6566 BUFx3_ASAP7_75t_L
wire6567 BUFx2_ASAP7_75t_L
wire6570 BUFx3_ASAP7_75t_L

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
_57670_ BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L
_57681_ AO221x2_ASAP7_75t_L AO221x2_ASAP7_75t_SL
_57694_ BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL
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
load_slew1181 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
load_slew2232 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire1180 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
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
wire561 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire562 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire563 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire564 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL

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
