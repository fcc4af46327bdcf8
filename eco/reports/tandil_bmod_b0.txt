# tandil_bmod_b0: written by eco/eco_report.py from the sign-off runs build/signoff/top and build/signoff/tandil_bmod_b0

## Verdicts
before  PASS
after   PASS

## Worst setup slack (ps)
mode   corner  before    after
func   SS          1.9      4.5
func   TT        133.4    140.5
func   FF        195.4    199.4
shift  SS        165.5    187.3
shift  TT        358.0    370.2
shift  FF        466.2    473.9

## Counts
start instances  41723
added            571
resized          74
moved            17
removed          0

## Added (instance, cell)
eco_slew6651 BUFx4_ASAP7_75t_L
eco_slew6652 BUFx4_ASAP7_75t_L
eco_slew6653 BUFx4_ASAP7_75t_L
eco_slew6654 BUFx4_ASAP7_75t_L
eco_slew6655 BUFx4_ASAP7_75t_L
eco_slew6656 BUFx4_ASAP7_75t_L
hold6563 BUFx2_ASAP7_75t_R
hold6564 BUFx2_ASAP7_75t_R
hold6565 BUFx2_ASAP7_75t_R
hold6566 BUFx2_ASAP7_75t_R
hold6567 BUFx2_ASAP7_75t_R
hold6568 BUFx2_ASAP7_75t_R
hold6569 BUFx2_ASAP7_75t_R
hold6570 BUFx2_ASAP7_75t_R
hold6571 BUFx2_ASAP7_75t_R
hold6572 BUFx2_ASAP7_75t_R
hold6573 BUFx2_ASAP7_75t_R
hold6574 BUFx2_ASAP7_75t_R
hold6575 BUFx2_ASAP7_75t_R
hold6576 BUFx2_ASAP7_75t_R
hold6577 BUFx2_ASAP7_75t_R
hold6578 BUFx2_ASAP7_75t_R
hold6579 BUFx2_ASAP7_75t_R
hold6580 BUFx2_ASAP7_75t_R
hold6581 BUFx2_ASAP7_75t_R
hold6582 BUFx2_ASAP7_75t_R
hold6583 BUFx2_ASAP7_75t_R
hold6584 BUFx2_ASAP7_75t_R
hold6585 BUFx2_ASAP7_75t_R
hold6586 BUFx2_ASAP7_75t_R
hold6587 BUFx2_ASAP7_75t_R
hold6588 BUFx2_ASAP7_75t_R
hold6589 BUFx2_ASAP7_75t_R
hold6590 BUFx2_ASAP7_75t_R
hold6591 BUFx2_ASAP7_75t_R
hold6592 BUFx2_ASAP7_75t_R
hold6593 BUFx2_ASAP7_75t_R
hold6594 BUFx2_ASAP7_75t_R
hold6595 BUFx2_ASAP7_75t_R
hold6596 BUFx2_ASAP7_75t_R
hold6597 BUFx2_ASAP7_75t_R
hold6598 BUFx2_ASAP7_75t_R
hold6599 BUFx2_ASAP7_75t_R
hold6600 BUFx2_ASAP7_75t_R
hold6601 BUFx2_ASAP7_75t_R
hold6602 BUFx2_ASAP7_75t_R
hold6603 BUFx2_ASAP7_75t_R
hold6604 BUFx2_ASAP7_75t_R
hold6605 BUFx2_ASAP7_75t_R
hold6606 BUFx2_ASAP7_75t_R
hold6607 BUFx2_ASAP7_75t_R
hold6608 BUFx2_ASAP7_75t_R
hold6609 BUFx2_ASAP7_75t_R
hold6610 BUFx2_ASAP7_75t_R
hold6611 BUFx2_ASAP7_75t_R
hold6612 BUFx2_ASAP7_75t_R
hold6613 BUFx2_ASAP7_75t_R
hold6614 BUFx2_ASAP7_75t_R
hold6615 BUFx2_ASAP7_75t_R
hold6616 BUFx2_ASAP7_75t_R
hold6617 BUFx2_ASAP7_75t_R
hold6618 BUFx2_ASAP7_75t_R
hold6619 BUFx2_ASAP7_75t_R
hold6620 BUFx2_ASAP7_75t_R
hold6621 BUFx2_ASAP7_75t_R
hold6622 BUFx2_ASAP7_75t_R
hold6623 BUFx2_ASAP7_75t_R
hold6624 BUFx2_ASAP7_75t_R
hold6625 BUFx2_ASAP7_75t_R
hold6626 BUFx2_ASAP7_75t_R
hold6627 BUFx2_ASAP7_75t_R
hold6628 BUFx2_ASAP7_75t_R
hold6629 BUFx2_ASAP7_75t_R
hold6630 BUFx2_ASAP7_75t_R
hold6631 BUFx2_ASAP7_75t_R
hold6632 BUFx2_ASAP7_75t_R
hold6633 BUFx2_ASAP7_75t_R
hold6634 BUFx2_ASAP7_75t_R
hold6635 BUFx2_ASAP7_75t_R
hold6636 BUFx2_ASAP7_75t_R
hold6637 BUFx2_ASAP7_75t_R
hold6638 BUFx2_ASAP7_75t_R
hold6639 BUFx2_ASAP7_75t_R
hold6640 BUFx2_ASAP7_75t_R
hold6641 BUFx2_ASAP7_75t_R
hold6642 BUFx2_ASAP7_75t_R
hold6643 BUFx2_ASAP7_75t_R
hold6644 BUFx2_ASAP7_75t_R
hold6645 BUFx2_ASAP7_75t_R
hold6646 BUFx2_ASAP7_75t_R
hold6647 BUFx2_ASAP7_75t_R
hold6648 BUFx2_ASAP7_75t_R
hold6649 BUFx2_ASAP7_75t_R
hold6650 BUFx2_ASAP7_75t_R
hold6676 BUFx2_ASAP7_75t_R
load_slew6106 BUFx2_ASAP7_75t_SL
load_slew6107 BUFx3_ASAP7_75t_L
load_slew6109 BUFx4f_ASAP7_75t_L
load_slew6110 BUFx3_ASAP7_75t_L
load_slew6113 BUFx2_ASAP7_75t_L
load_slew6118 BUFx3_ASAP7_75t_SL
load_slew6124 BUFx6f_ASAP7_75t_L
load_slew6126 BUFx2_ASAP7_75t_SL
load_slew6127 BUFx4f_ASAP7_75t_L
load_slew6128 BUFx4f_ASAP7_75t_L
load_slew6129 BUFx4f_ASAP7_75t_L
load_slew6132 BUFx4f_ASAP7_75t_L
load_slew6136 BUFx3_ASAP7_75t_L
load_slew6138 BUFx3_ASAP7_75t_SL
load_slew6140 BUFx3_ASAP7_75t_L
load_slew6141 BUFx2_ASAP7_75t_SL
load_slew6144 BUFx3_ASAP7_75t_L
load_slew6147 BUFx4f_ASAP7_75t_L
load_slew6150 BUFx3_ASAP7_75t_L
load_slew6151 BUFx3_ASAP7_75t_SL
load_slew6153 BUFx3_ASAP7_75t_L
load_slew6155 BUFx4f_ASAP7_75t_L
load_slew6157 BUFx3_ASAP7_75t_L
load_slew6161 BUFx2_ASAP7_75t_L
load_slew6163 BUFx3_ASAP7_75t_L
load_slew6165 BUFx3_ASAP7_75t_L
load_slew6167 BUFx3_ASAP7_75t_L
load_slew6168 BUFx4f_ASAP7_75t_L
load_slew6169 BUFx3_ASAP7_75t_L
load_slew6170 BUFx3_ASAP7_75t_L
load_slew6171 BUFx3_ASAP7_75t_SL
load_slew6172 BUFx3_ASAP7_75t_L
load_slew6181 BUFx2_ASAP7_75t_SL
load_slew6182 BUFx3_ASAP7_75t_L
load_slew6183 BUFx3_ASAP7_75t_L
load_slew6185 BUFx2_ASAP7_75t_SL
load_slew6187 BUFx3_ASAP7_75t_L
load_slew6189 BUFx3_ASAP7_75t_L
load_slew6191 BUFx4f_ASAP7_75t_L
load_slew6194 BUFx4f_ASAP7_75t_L
load_slew6195 BUFx4f_ASAP7_75t_L
load_slew6196 BUFx4f_ASAP7_75t_L
load_slew6197 BUFx4f_ASAP7_75t_L
load_slew6198 BUFx3_ASAP7_75t_L
load_slew6199 BUFx3_ASAP7_75t_SL
load_slew6200 BUFx3_ASAP7_75t_L
load_slew6202 BUFx2_ASAP7_75t_SL
load_slew6205 BUFx4f_ASAP7_75t_L
load_slew6206 BUFx3_ASAP7_75t_SL
load_slew6207 BUFx3_ASAP7_75t_L
load_slew6209 BUFx3_ASAP7_75t_L
load_slew6210 BUFx3_ASAP7_75t_L
load_slew6211 BUFx3_ASAP7_75t_L
load_slew6213 BUFx3_ASAP7_75t_L
load_slew6214 BUFx3_ASAP7_75t_SL
load_slew6216 BUFx3_ASAP7_75t_L
load_slew6218 BUFx3_ASAP7_75t_L
load_slew6219 BUFx3_ASAP7_75t_L
load_slew6220 BUFx2_ASAP7_75t_SL
load_slew6222 BUFx2_ASAP7_75t_SL
load_slew6224 BUFx4f_ASAP7_75t_L
load_slew6225 BUFx4f_ASAP7_75t_L
load_slew6226 BUFx3_ASAP7_75t_L
load_slew6228 BUFx2_ASAP7_75t_SL
load_slew6229 BUFx4f_ASAP7_75t_L
load_slew6231 BUFx4f_ASAP7_75t_L
load_slew6232 BUFx4f_ASAP7_75t_L
load_slew6234 BUFx2_ASAP7_75t_SL
load_slew6236 BUFx2_ASAP7_75t_SL
load_slew6237 BUFx3_ASAP7_75t_L
load_slew6239 BUFx3_ASAP7_75t_L
load_slew6240 BUFx3_ASAP7_75t_SL
load_slew6241 BUFx3_ASAP7_75t_L
load_slew6244 BUFx4f_ASAP7_75t_L
load_slew6260 BUFx3_ASAP7_75t_L
load_slew6269 BUFx3_ASAP7_75t_L
load_slew6271 BUFx3_ASAP7_75t_L
load_slew6273 BUFx3_ASAP7_75t_L
load_slew6279 BUFx4f_ASAP7_75t_L
load_slew6280 BUFx3_ASAP7_75t_L
load_slew6282 BUFx3_ASAP7_75t_SL
load_slew6283 BUFx3_ASAP7_75t_L
load_slew6284 BUFx3_ASAP7_75t_SL
load_slew6285 BUFx2_ASAP7_75t_SL
load_slew6287 BUFx3_ASAP7_75t_L
load_slew6288 BUFx3_ASAP7_75t_L
load_slew6290 BUFx4f_ASAP7_75t_L
load_slew6292 BUFx4f_ASAP7_75t_L
load_slew6293 BUFx4f_ASAP7_75t_L
load_slew6294 BUFx3_ASAP7_75t_SL
load_slew6295 BUFx3_ASAP7_75t_L
load_slew6300 BUFx3_ASAP7_75t_L
load_slew6303 BUFx2_ASAP7_75t_L
load_slew6304 BUFx2_ASAP7_75t_L
load_slew6305 BUFx3_ASAP7_75t_L
load_slew6306 BUFx3_ASAP7_75t_SL
load_slew6308 BUFx3_ASAP7_75t_L
load_slew6309 BUFx3_ASAP7_75t_SL
load_slew6310 BUFx3_ASAP7_75t_SL
load_slew6311 BUFx3_ASAP7_75t_L
load_slew6313 BUFx3_ASAP7_75t_L
load_slew6314 BUFx3_ASAP7_75t_SL
load_slew6315 BUFx3_ASAP7_75t_L
load_slew6317 BUFx3_ASAP7_75t_L
load_slew6320 BUFx3_ASAP7_75t_L
load_slew6321 BUFx3_ASAP7_75t_SL
load_slew6322 BUFx3_ASAP7_75t_SL
load_slew6324 BUFx2_ASAP7_75t_SL
load_slew6325 BUFx2_ASAP7_75t_SL
load_slew6326 BUFx3_ASAP7_75t_L
load_slew6329 BUFx3_ASAP7_75t_L
load_slew6331 BUFx3_ASAP7_75t_L
load_slew6332 BUFx2_ASAP7_75t_SL
load_slew6335 BUFx2_ASAP7_75t_SL
load_slew6337 BUFx3_ASAP7_75t_L
load_slew6339 BUFx3_ASAP7_75t_SL
load_slew6340 BUFx3_ASAP7_75t_L
load_slew6341 BUFx3_ASAP7_75t_L
load_slew6343 BUFx2_ASAP7_75t_SL
load_slew6345 BUFx2_ASAP7_75t_SL
load_slew6348 BUFx4f_ASAP7_75t_L
load_slew6350 BUFx3_ASAP7_75t_L
load_slew6351 BUFx3_ASAP7_75t_L
load_slew6353 BUFx4f_ASAP7_75t_L
load_slew6354 BUFx3_ASAP7_75t_L
load_slew6355 BUFx2_ASAP7_75t_SL
load_slew6357 BUFx3_ASAP7_75t_SL
load_slew6358 BUFx2_ASAP7_75t_L
load_slew6359 BUFx3_ASAP7_75t_L
load_slew6362 BUFx4f_ASAP7_75t_L
load_slew6364 BUFx3_ASAP7_75t_L
load_slew6366 BUFx3_ASAP7_75t_L
load_slew6367 BUFx3_ASAP7_75t_L
load_slew6369 BUFx3_ASAP7_75t_L
load_slew6370 BUFx4f_ASAP7_75t_L
load_slew6371 BUFx3_ASAP7_75t_SL
load_slew6373 BUFx3_ASAP7_75t_L
load_slew6378 BUFx2_ASAP7_75t_SL
load_slew6379 BUFx3_ASAP7_75t_L
load_slew6381 BUFx3_ASAP7_75t_SL
load_slew6382 BUFx2_ASAP7_75t_L
load_slew6383 BUFx2_ASAP7_75t_L
load_slew6385 BUFx2_ASAP7_75t_L
load_slew6387 BUFx2_ASAP7_75t_L
load_slew6391 BUFx3_ASAP7_75t_L
load_slew6393 BUFx2_ASAP7_75t_L
load_slew6395 BUFx3_ASAP7_75t_SL
load_slew6397 BUFx3_ASAP7_75t_L
load_slew6398 BUFx3_ASAP7_75t_L
load_slew6399 BUFx3_ASAP7_75t_L
load_slew6400 BUFx3_ASAP7_75t_L
load_slew6401 BUFx3_ASAP7_75t_L
load_slew6403 BUFx3_ASAP7_75t_SL
load_slew6406 BUFx4f_ASAP7_75t_L
load_slew6407 BUFx2_ASAP7_75t_SL
load_slew6408 BUFx3_ASAP7_75t_SL
load_slew6409 BUFx3_ASAP7_75t_SL
load_slew6410 BUFx2_ASAP7_75t_L
load_slew6411 BUFx3_ASAP7_75t_L
load_slew6415 BUFx2_ASAP7_75t_SL
load_slew6417 BUFx2_ASAP7_75t_SL
load_slew6419 BUFx2_ASAP7_75t_L
load_slew6420 BUFx3_ASAP7_75t_L
load_slew6421 BUFx2_ASAP7_75t_SL
load_slew6423 BUFx3_ASAP7_75t_L
load_slew6425 BUFx3_ASAP7_75t_L
load_slew6427 BUFx2_ASAP7_75t_L
load_slew6429 BUFx2_ASAP7_75t_SL
load_slew6433 BUFx4f_ASAP7_75t_L
load_slew6435 BUFx3_ASAP7_75t_L
load_slew6437 BUFx3_ASAP7_75t_SL
load_slew6439 BUFx3_ASAP7_75t_L
load_slew6441 BUFx3_ASAP7_75t_L
load_slew6443 BUFx3_ASAP7_75t_L
load_slew6450 BUFx3_ASAP7_75t_L
load_slew6452 BUFx2_ASAP7_75t_L
load_slew6454 BUFx2_ASAP7_75t_L
load_slew6455 BUFx3_ASAP7_75t_L
load_slew6456 BUFx2_ASAP7_75t_SL
load_slew6458 BUFx3_ASAP7_75t_SL
load_slew6461 BUFx2_ASAP7_75t_L
load_slew6462 BUFx2_ASAP7_75t_SL
load_slew6464 BUFx2_ASAP7_75t_L
load_slew6468 BUFx2_ASAP7_75t_SL
load_slew6469 BUFx3_ASAP7_75t_L
load_slew6470 BUFx3_ASAP7_75t_SL
load_slew6471 BUFx3_ASAP7_75t_L
load_slew6473 BUFx2_ASAP7_75t_L
load_slew6474 BUFx3_ASAP7_75t_L
load_slew6478 BUFx2_ASAP7_75t_L
load_slew6481 BUFx2_ASAP7_75t_L
load_slew6483 BUFx2_ASAP7_75t_L
load_slew6485 BUFx2_ASAP7_75t_L
load_slew6487 BUFx2_ASAP7_75t_L
load_slew6489 BUFx2_ASAP7_75t_L
load_slew6491 BUFx2_ASAP7_75t_L
load_slew6492 BUFx2_ASAP7_75t_L
load_slew6496 BUFx2_ASAP7_75t_L
load_slew6497 BUFx3_ASAP7_75t_L
load_slew6498 BUFx2_ASAP7_75t_L
load_slew6499 BUFx2_ASAP7_75t_L
load_slew6500 BUFx2_ASAP7_75t_L
load_slew6501 BUFx2_ASAP7_75t_L
load_slew6503 BUFx2_ASAP7_75t_L
load_slew6505 BUFx2_ASAP7_75t_L
load_slew6510 BUFx2_ASAP7_75t_L
load_slew6514 BUFx3_ASAP7_75t_L
load_slew6515 BUFx2_ASAP7_75t_L
load_slew6519 BUFx3_ASAP7_75t_L
load_slew6528 BUFx2_ASAP7_75t_L
load_slew6530 BUFx2_ASAP7_75t_L
load_slew6531 BUFx2_ASAP7_75t_L
load_slew6533 BUFx3_ASAP7_75t_L
load_slew6534 BUFx3_ASAP7_75t_L
load_slew6538 BUFx3_ASAP7_75t_L
load_slew6541 BUFx2_ASAP7_75t_L
load_slew6543 BUFx2_ASAP7_75t_L
load_slew6545 BUFx2_ASAP7_75t_L
load_slew6546 BUFx2_ASAP7_75t_L
load_slew6548 BUFx2_ASAP7_75t_L
load_slew6553 BUFx3_ASAP7_75t_L
load_slew6556 BUFx2_ASAP7_75t_L
load_slew6658 BUFx4f_ASAP7_75t_L
load_slew6659 BUFx4f_ASAP7_75t_L
load_slew6660 BUFx3_ASAP7_75t_L
load_slew6661 BUFx3_ASAP7_75t_L
load_slew6663 BUFx3_ASAP7_75t_L
load_slew6666 BUFx2_ASAP7_75t_SL
load_slew6667 BUFx3_ASAP7_75t_L
load_slew6668 BUFx2_ASAP7_75t_SL
load_slew6671 BUFx3_ASAP7_75t_L
load_slew6672 BUFx2_ASAP7_75t_L
load_slew6673 BUFx2_ASAP7_75t_L
load_slew6674 BUFx2_ASAP7_75t_L
wire6108 BUFx4f_ASAP7_75t_L
wire6111 BUFx3_ASAP7_75t_L
wire6112 BUFx2_ASAP7_75t_L
wire6114 BUFx6f_ASAP7_75t_L
wire6115 BUFx3_ASAP7_75t_L
wire6116 BUFx6f_ASAP7_75t_L
wire6117 BUFx4f_ASAP7_75t_L
wire6119 BUFx2_ASAP7_75t_SL
wire6120 BUFx2_ASAP7_75t_L
wire6121 BUFx3_ASAP7_75t_SL
wire6122 BUFx3_ASAP7_75t_L
wire6123 BUFx3_ASAP7_75t_L
wire6125 BUFx3_ASAP7_75t_L
wire6130 BUFx3_ASAP7_75t_L
wire6131 BUFx3_ASAP7_75t_L
wire6133 BUFx2_ASAP7_75t_L
wire6134 BUFx2_ASAP7_75t_L
wire6135 BUFx3_ASAP7_75t_SL
wire6137 BUFx3_ASAP7_75t_L
wire6139 BUFx3_ASAP7_75t_SL
wire6142 BUFx3_ASAP7_75t_SL
wire6143 BUFx4f_ASAP7_75t_L
wire6145 BUFx6f_ASAP7_75t_L
wire6146 BUFx4f_ASAP7_75t_L
wire6148 BUFx3_ASAP7_75t_L
wire6149 BUFx4f_ASAP7_75t_L
wire6152 BUFx3_ASAP7_75t_SL
wire6154 BUFx4f_ASAP7_75t_L
wire6156 BUFx4f_ASAP7_75t_L
wire6158 BUFx2_ASAP7_75t_SL
wire6159 BUFx2_ASAP7_75t_L
wire6160 BUFx2_ASAP7_75t_L
wire6162 BUFx3_ASAP7_75t_L
wire6164 BUFx4f_ASAP7_75t_L
wire6166 BUFx4f_ASAP7_75t_L
wire6173 BUFx4f_ASAP7_75t_L
wire6174 BUFx12f_ASAP7_75t_R
wire6175 BUFx6f_ASAP7_75t_L
wire6176 BUFx6f_ASAP7_75t_L
wire6177 BUFx6f_ASAP7_75t_L
wire6178 BUFx6f_ASAP7_75t_L
wire6179 BUFx6f_ASAP7_75t_L
wire6180 BUFx3_ASAP7_75t_L
wire6184 BUFx3_ASAP7_75t_L
wire6186 BUFx4f_ASAP7_75t_L
wire6188 BUFx3_ASAP7_75t_SL
wire6190 BUFx4f_ASAP7_75t_L
wire6192 BUFx4f_ASAP7_75t_L
wire6193 BUFx4f_ASAP7_75t_L
wire6201 BUFx4f_ASAP7_75t_L
wire6203 BUFx4f_ASAP7_75t_L
wire6204 BUFx4f_ASAP7_75t_L
wire6208 BUFx4f_ASAP7_75t_L
wire6212 BUFx3_ASAP7_75t_L
wire6215 BUFx3_ASAP7_75t_SL
wire6217 BUFx4f_ASAP7_75t_L
wire6221 BUFx4f_ASAP7_75t_L
wire6223 BUFx4f_ASAP7_75t_L
wire6227 BUFx4f_ASAP7_75t_L
wire6230 BUFx4f_ASAP7_75t_L
wire6233 BUFx4f_ASAP7_75t_L
wire6235 BUFx4f_ASAP7_75t_L
wire6238 BUFx4f_ASAP7_75t_L
wire6242 BUFx3_ASAP7_75t_L
wire6243 BUFx4f_ASAP7_75t_L
wire6245 BUFx4f_ASAP7_75t_L
wire6246 BUFx3_ASAP7_75t_L
wire6247 BUFx3_ASAP7_75t_L
wire6248 BUFx3_ASAP7_75t_L
wire6249 BUFx3_ASAP7_75t_L
wire6250 BUFx3_ASAP7_75t_L
wire6251 BUFx3_ASAP7_75t_L
wire6252 BUFx3_ASAP7_75t_L
wire6253 BUFx3_ASAP7_75t_L
wire6254 BUFx3_ASAP7_75t_L
wire6255 BUFx3_ASAP7_75t_L
wire6256 BUFx3_ASAP7_75t_L
wire6257 BUFx3_ASAP7_75t_L
wire6258 BUFx3_ASAP7_75t_L
wire6259 BUFx3_ASAP7_75t_L
wire6261 BUFx3_ASAP7_75t_L
wire6262 BUFx3_ASAP7_75t_L
wire6263 BUFx3_ASAP7_75t_L
wire6264 BUFx3_ASAP7_75t_L
wire6265 BUFx3_ASAP7_75t_L
wire6266 BUFx3_ASAP7_75t_L
wire6267 BUFx3_ASAP7_75t_L
wire6268 BUFx3_ASAP7_75t_L
wire6270 BUFx3_ASAP7_75t_L
wire6272 BUFx3_ASAP7_75t_L
wire6274 BUFx3_ASAP7_75t_L
wire6275 BUFx3_ASAP7_75t_L
wire6276 BUFx3_ASAP7_75t_L
wire6277 BUFx4f_ASAP7_75t_L
wire6278 BUFx4f_ASAP7_75t_L
wire6281 BUFx4f_ASAP7_75t_L
wire6286 BUFx4f_ASAP7_75t_L
wire6289 BUFx4f_ASAP7_75t_L
wire6291 BUFx4f_ASAP7_75t_L
wire6296 BUFx4f_ASAP7_75t_L
wire6297 BUFx4f_ASAP7_75t_L
wire6298 BUFx4f_ASAP7_75t_L
wire6299 BUFx4f_ASAP7_75t_L
wire6301 BUFx4f_ASAP7_75t_L
wire6302 BUFx4f_ASAP7_75t_L
wire6307 BUFx4f_ASAP7_75t_L
wire6312 BUFx4f_ASAP7_75t_L
wire6316 BUFx4f_ASAP7_75t_L
wire6318 BUFx4f_ASAP7_75t_L
wire6319 BUFx4f_ASAP7_75t_L
wire6323 BUFx4f_ASAP7_75t_L
wire6327 BUFx4f_ASAP7_75t_L
wire6328 BUFx3_ASAP7_75t_L
wire6330 BUFx4f_ASAP7_75t_L
wire6333 BUFx3_ASAP7_75t_L
wire6334 BUFx4f_ASAP7_75t_L
wire6336 BUFx4f_ASAP7_75t_L
wire6338 BUFx4f_ASAP7_75t_L
wire6342 BUFx3_ASAP7_75t_SL
wire6344 BUFx4f_ASAP7_75t_L
wire6346 BUFx4f_ASAP7_75t_L
wire6347 BUFx4f_ASAP7_75t_L
wire6349 BUFx4f_ASAP7_75t_L
wire6352 BUFx4f_ASAP7_75t_L
wire6356 BUFx4f_ASAP7_75t_L
wire6360 BUFx4f_ASAP7_75t_L
wire6361 BUFx4f_ASAP7_75t_L
wire6363 BUFx4f_ASAP7_75t_L
wire6365 BUFx4f_ASAP7_75t_L
wire6368 BUFx4f_ASAP7_75t_L
wire6372 BUFx4f_ASAP7_75t_L
wire6374 BUFx4f_ASAP7_75t_L
wire6375 BUFx4f_ASAP7_75t_L
wire6376 BUFx4f_ASAP7_75t_L
wire6377 BUFx4f_ASAP7_75t_L
wire6380 BUFx4f_ASAP7_75t_L
wire6384 BUFx2_ASAP7_75t_L
wire6386 BUFx2_ASAP7_75t_L
wire6388 BUFx3_ASAP7_75t_L
wire6389 BUFx2_ASAP7_75t_L
wire6390 BUFx3_ASAP7_75t_L
wire6392 BUFx2_ASAP7_75t_L
wire6394 BUFx4f_ASAP7_75t_L
wire6396 BUFx3_ASAP7_75t_L
wire6402 BUFx4f_ASAP7_75t_L
wire6404 BUFx4f_ASAP7_75t_L
wire6405 BUFx4f_ASAP7_75t_L
wire6412 BUFx3_ASAP7_75t_SL
wire6413 BUFx4f_ASAP7_75t_L
wire6414 BUFx3_ASAP7_75t_SL
wire6416 BUFx4f_ASAP7_75t_L
wire6418 BUFx2_ASAP7_75t_L
wire6422 BUFx2_ASAP7_75t_L
wire6424 BUFx3_ASAP7_75t_L
wire6426 BUFx2_ASAP7_75t_L
wire6428 BUFx4f_ASAP7_75t_L
wire6430 BUFx4f_ASAP7_75t_L
wire6431 BUFx3_ASAP7_75t_L
wire6432 BUFx3_ASAP7_75t_L
wire6434 BUFx4f_ASAP7_75t_L
wire6436 BUFx4f_ASAP7_75t_L
wire6438 BUFx4f_ASAP7_75t_L
wire6440 BUFx4f_ASAP7_75t_L
wire6442 BUFx3_ASAP7_75t_L
wire6444 BUFx3_ASAP7_75t_L
wire6445 BUFx3_ASAP7_75t_L
wire6446 BUFx3_ASAP7_75t_L
wire6447 BUFx3_ASAP7_75t_L
wire6448 BUFx3_ASAP7_75t_L
wire6449 BUFx4f_ASAP7_75t_L
wire6451 BUFx2_ASAP7_75t_L
wire6453 BUFx3_ASAP7_75t_L
wire6457 BUFx4f_ASAP7_75t_L
wire6459 BUFx4f_ASAP7_75t_L
wire6460 BUFx2_ASAP7_75t_L
wire6463 BUFx2_ASAP7_75t_L
wire6465 BUFx4f_ASAP7_75t_L
wire6466 BUFx3_ASAP7_75t_L
wire6467 BUFx4f_ASAP7_75t_L
wire6472 BUFx3_ASAP7_75t_L
wire6475 BUFx3_ASAP7_75t_L
wire6476 BUFx2_ASAP7_75t_L
wire6477 BUFx3_ASAP7_75t_L
wire6479 BUFx3_ASAP7_75t_L
wire6480 BUFx3_ASAP7_75t_L
wire6482 BUFx3_ASAP7_75t_L
wire6484 BUFx3_ASAP7_75t_L
wire6486 BUFx3_ASAP7_75t_L
wire6488 BUFx3_ASAP7_75t_L
wire6490 BUFx2_ASAP7_75t_L
wire6493 BUFx2_ASAP7_75t_L
wire6494 BUFx2_ASAP7_75t_L
wire6495 BUFx2_ASAP7_75t_L
wire6502 BUFx3_ASAP7_75t_L
wire6504 BUFx2_ASAP7_75t_L
wire6506 BUFx2_ASAP7_75t_L
wire6507 BUFx3_ASAP7_75t_L
wire6508 BUFx3_ASAP7_75t_L
wire6509 BUFx3_ASAP7_75t_L
wire6511 BUFx2_ASAP7_75t_L
wire6512 BUFx3_ASAP7_75t_L
wire6513 BUFx2_ASAP7_75t_L
wire6516 BUFx2_ASAP7_75t_L
wire6517 BUFx3_ASAP7_75t_L
wire6518 BUFx3_ASAP7_75t_L
wire6520 BUFx3_ASAP7_75t_L
wire6521 BUFx2_ASAP7_75t_L
wire6522 BUFx3_ASAP7_75t_L
wire6523 BUFx3_ASAP7_75t_SL
wire6524 BUFx3_ASAP7_75t_L
wire6525 BUFx2_ASAP7_75t_L
wire6526 BUFx2_ASAP7_75t_L
wire6527 BUFx3_ASAP7_75t_L
wire6529 BUFx2_ASAP7_75t_L
wire6532 BUFx2_ASAP7_75t_L
wire6535 BUFx2_ASAP7_75t_L
wire6536 BUFx3_ASAP7_75t_L
wire6537 BUFx3_ASAP7_75t_L
wire6539 BUFx3_ASAP7_75t_L
wire6540 BUFx3_ASAP7_75t_L
wire6542 BUFx2_ASAP7_75t_L
wire6544 BUFx2_ASAP7_75t_L
wire6547 BUFx3_ASAP7_75t_L
wire6549 BUFx2_ASAP7_75t_L
wire6550 BUFx3_ASAP7_75t_L
wire6551 BUFx3_ASAP7_75t_L
wire6552 BUFx3_ASAP7_75t_SL
wire6554 BUFx3_ASAP7_75t_SL
wire6555 BUFx3_ASAP7_75t_L
wire6557 BUFx3_ASAP7_75t_L
wire6558 BUFx3_ASAP7_75t_SL
wire6559 BUFx3_ASAP7_75t_SL
wire6560 BUFx3_ASAP7_75t_SL
wire6561 BUFx3_ASAP7_75t_L
wire6562 BUFx3_ASAP7_75t_L
wire6657 BUFx3_ASAP7_75t_L
wire6662 BUFx4f_ASAP7_75t_L
wire6664 BUFx3_ASAP7_75t_L
wire6665 BUFx3_ASAP7_75t_L
wire6669 BUFx3_ASAP7_75t_L
wire6670 BUFx4f_ASAP7_75t_L
wire6675 BUFx2_ASAP7_75t_L

## Resized (instance, from, to)
_37963_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_42373_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_42569_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_42958_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_R
_43150_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43191_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43570_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_43995_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44002_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44029_ BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
_44030_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44136_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44203_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44214_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_44348_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44405_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_R
_44454_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44486_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_44500_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_45506_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_45785_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_46336_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_51715_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_R
_51942_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
_52641_ INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R
_53193_ INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R
_53196_ INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R
_53197_ INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R
_54745_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59519_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
_59520_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
_59521_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL
_59522_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
_59523_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
_59561_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59573_ AO32x1_ASAP7_75t_L AO32x2_ASAP7_75t_R
_59579_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
_59587_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59602_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59713_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59786_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_59787_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59827_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59828_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_59907_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_60024_ BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R
_60025_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_60030_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_60032_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_60087_ AO21x1_ASAP7_75t_L AO21x2_ASAP7_75t_R
_60150_ AND3x2_ASAP7_75t_R AND3x4_ASAP7_75t_R
_60345_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_60420_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_60817_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_R
_61323_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_61384_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_61999_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_62019_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_62027_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_62223_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_62275_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
wire1900 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
wire1901 BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
wire1903 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
wire3235 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3238 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3239 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3240 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire3243 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire524 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire5874 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
wire5875 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
wire826 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire828 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL

## Moved (instance, cell, from, to)
_37963_ BUFx3_ASAP7_75t_R (144.774 46.17 MX) (144.72 46.17 MX)
_42373_ INVx2_ASAP7_75t_R (153.36 135.54 R0) (153.306 135.54 R0)
_43191_ INVx2_ASAP7_75t_R (150.552 136.89 MX) (150.552 136.62 R0)
_43570_ INVx2_ASAP7_75t_R (129.33 139.32 R0) (129.276 139.32 R0)
_44136_ BUFx3_ASAP7_75t_R (171.72 19.98 R0) (171.72 19.44 R0)
_44214_ INVx2_ASAP7_75t_R (157.41 26.19 MX) (157.356 26.19 MX)
_44405_ AO21x2_ASAP7_75t_R (172.692 21.87 MX) (172.638 21.87 MX)
_44486_ BUFx3_ASAP7_75t_R (171.072 19.71 MX) (171.018 19.71 MX)
_59602_ BUFx3_ASAP7_75t_R (175.122 20.79 MX) (175.068 20.79 MX)
_59787_ BUFx3_ASAP7_75t_R (155.034 24.03 MX) (154.98 24.03 MX)
_60024_ BUFx3_ASAP7_75t_R (129.978 137.43 MX) (129.924 137.7 R0)
_60025_ BUFx3_ASAP7_75t_R (164.754 140.67 MX) (164.754 141.21 MX)
_60030_ BUFx3_ASAP7_75t_R (153.306 136.08 R0) (153.252 136.08 R0)
_60032_ BUFx3_ASAP7_75t_R (156.654 130.41 MX) (156.762 130.68 R0)
_61999_ BUFx3_ASAP7_75t_R (168.048 79.92 R0) (167.994 79.92 R0)
_62275_ BUFx3_ASAP7_75t_R (158.166 89.1 R0) (158.112 89.1 R0)
wire1901 BUFx12f_ASAP7_75t_SL (199.044 142.83 MX) (199.044 141.75 MX)

## Removed (instance, cell)
