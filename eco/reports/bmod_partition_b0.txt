# bmod_partition_b0: written by eco/eco_report.py from the sign-off runs build/signoff/partition and build/signoff/bmod_partition_b0

## Verdicts
before  PASS
after   PASS

## Worst setup slack (ps)
mode   corner  before    after
func   SS          8.0     19.7
func   TT        169.5    188.1
func   FF        217.5    231.2
shift  SS       6681.7   6706.8
shift  TT       6768.3   6786.9
shift  FF       6816.3   6830.0

## Counts
start instances  30887
added            226
resized          69
moved            21
removed          0

## Added (instance, cell)
eco_slew3835 BUFx4_ASAP7_75t_L
eco_slew3836 BUFx4_ASAP7_75t_L
hold3834 BUFx2_ASAP7_75t_R
load_slew3611 BUFx3_ASAP7_75t_L
load_slew3613 BUFx3_ASAP7_75t_L
load_slew3614 BUFx3_ASAP7_75t_L
load_slew3616 BUFx3_ASAP7_75t_L
load_slew3617 BUFx3_ASAP7_75t_L
load_slew3618 BUFx3_ASAP7_75t_SL
load_slew3619 BUFx3_ASAP7_75t_L
load_slew3620 BUFx3_ASAP7_75t_L
load_slew3621 BUFx3_ASAP7_75t_L
load_slew3622 BUFx3_ASAP7_75t_SL
load_slew3623 BUFx2_ASAP7_75t_SL
load_slew3624 BUFx3_ASAP7_75t_SL
load_slew3625 BUFx2_ASAP7_75t_SL
load_slew3627 BUFx3_ASAP7_75t_L
load_slew3628 BUFx3_ASAP7_75t_SL
load_slew3629 BUFx4f_ASAP7_75t_L
load_slew3636 BUFx4f_ASAP7_75t_L
load_slew3637 BUFx4f_ASAP7_75t_L
load_slew3642 BUFx3_ASAP7_75t_SL
load_slew3643 BUFx3_ASAP7_75t_L
load_slew3646 BUFx3_ASAP7_75t_L
load_slew3647 BUFx4f_ASAP7_75t_L
load_slew3648 BUFx4f_ASAP7_75t_L
load_slew3650 BUFx4f_ASAP7_75t_L
load_slew3651 BUFx4f_ASAP7_75t_L
load_slew3652 BUFx3_ASAP7_75t_SL
load_slew3653 BUFx4f_ASAP7_75t_L
load_slew3654 BUFx3_ASAP7_75t_SL
load_slew3656 BUFx3_ASAP7_75t_L
load_slew3657 BUFx3_ASAP7_75t_SL
load_slew3658 BUFx3_ASAP7_75t_SL
load_slew3660 BUFx4f_ASAP7_75t_L
load_slew3661 BUFx3_ASAP7_75t_L
load_slew3662 BUFx3_ASAP7_75t_L
load_slew3664 BUFx3_ASAP7_75t_SL
load_slew3665 BUFx3_ASAP7_75t_L
load_slew3666 BUFx3_ASAP7_75t_L
load_slew3668 BUFx3_ASAP7_75t_L
load_slew3670 BUFx3_ASAP7_75t_SL
load_slew3671 BUFx6f_ASAP7_75t_L
load_slew3672 BUFx3_ASAP7_75t_SL
load_slew3674 BUFx3_ASAP7_75t_L
load_slew3675 BUFx3_ASAP7_75t_SL
load_slew3676 BUFx3_ASAP7_75t_L
load_slew3677 BUFx4f_ASAP7_75t_L
load_slew3678 BUFx4f_ASAP7_75t_L
load_slew3679 BUFx3_ASAP7_75t_SL
load_slew3680 BUFx3_ASAP7_75t_L
load_slew3681 BUFx3_ASAP7_75t_SL
load_slew3682 BUFx2_ASAP7_75t_SL
load_slew3683 BUFx3_ASAP7_75t_SL
load_slew3684 BUFx3_ASAP7_75t_L
load_slew3685 BUFx3_ASAP7_75t_L
load_slew3687 BUFx3_ASAP7_75t_L
load_slew3689 BUFx3_ASAP7_75t_L
load_slew3693 BUFx4f_ASAP7_75t_L
load_slew3694 BUFx2_ASAP7_75t_SL
load_slew3695 BUFx3_ASAP7_75t_SL
load_slew3697 BUFx3_ASAP7_75t_L
load_slew3698 BUFx3_ASAP7_75t_L
load_slew3701 BUFx4f_ASAP7_75t_L
load_slew3702 BUFx3_ASAP7_75t_SL
load_slew3704 BUFx4f_ASAP7_75t_L
load_slew3705 BUFx2_ASAP7_75t_SL
load_slew3707 BUFx3_ASAP7_75t_SL
load_slew3709 BUFx4f_ASAP7_75t_L
load_slew3712 BUFx3_ASAP7_75t_L
load_slew3713 BUFx3_ASAP7_75t_L
load_slew3714 BUFx3_ASAP7_75t_L
load_slew3716 BUFx3_ASAP7_75t_L
load_slew3717 BUFx3_ASAP7_75t_SL
load_slew3718 BUFx3_ASAP7_75t_L
load_slew3719 BUFx2_ASAP7_75t_SL
load_slew3721 BUFx3_ASAP7_75t_SL
load_slew3723 BUFx4f_ASAP7_75t_L
load_slew3724 BUFx3_ASAP7_75t_SL
load_slew3725 BUFx4f_ASAP7_75t_L
load_slew3727 BUFx3_ASAP7_75t_SL
load_slew3729 BUFx4f_ASAP7_75t_L
load_slew3731 BUFx4f_ASAP7_75t_L
load_slew3733 BUFx3_ASAP7_75t_L
load_slew3736 BUFx4f_ASAP7_75t_L
load_slew3737 BUFx3_ASAP7_75t_L
load_slew3741 BUFx4f_ASAP7_75t_L
load_slew3743 BUFx3_ASAP7_75t_L
load_slew3746 BUFx3_ASAP7_75t_L
load_slew3747 BUFx2_ASAP7_75t_SL
load_slew3748 BUFx2_ASAP7_75t_SL
load_slew3750 BUFx3_ASAP7_75t_L
load_slew3751 BUFx3_ASAP7_75t_L
load_slew3752 BUFx3_ASAP7_75t_L
load_slew3753 BUFx2_ASAP7_75t_SL
load_slew3755 BUFx3_ASAP7_75t_L
load_slew3756 BUFx6f_ASAP7_75t_L
load_slew3757 BUFx4f_ASAP7_75t_L
load_slew3758 BUFx3_ASAP7_75t_L
load_slew3759 BUFx3_ASAP7_75t_L
load_slew3760 BUFx4f_ASAP7_75t_L
load_slew3761 BUFx4f_ASAP7_75t_L
load_slew3762 BUFx2_ASAP7_75t_SL
load_slew3765 BUFx4f_ASAP7_75t_L
load_slew3766 BUFx3_ASAP7_75t_SL
load_slew3769 BUFx2_ASAP7_75t_SL
load_slew3772 BUFx3_ASAP7_75t_SL
load_slew3775 BUFx4f_ASAP7_75t_L
load_slew3777 BUFx3_ASAP7_75t_SL
load_slew3781 BUFx3_ASAP7_75t_SL
load_slew3782 BUFx4f_ASAP7_75t_L
load_slew3783 BUFx2_ASAP7_75t_SL
load_slew3784 BUFx2_ASAP7_75t_SL
load_slew3787 BUFx3_ASAP7_75t_SL
load_slew3788 BUFx3_ASAP7_75t_L
load_slew3790 BUFx4f_ASAP7_75t_L
load_slew3791 BUFx3_ASAP7_75t_SL
load_slew3792 BUFx2_ASAP7_75t_SL
load_slew3794 BUFx4f_ASAP7_75t_L
load_slew3795 BUFx4f_ASAP7_75t_L
load_slew3798 BUFx3_ASAP7_75t_L
load_slew3799 BUFx3_ASAP7_75t_L
load_slew3800 BUFx4f_ASAP7_75t_L
load_slew3802 BUFx4f_ASAP7_75t_L
load_slew3803 BUFx3_ASAP7_75t_L
load_slew3804 BUFx3_ASAP7_75t_L
load_slew3805 BUFx3_ASAP7_75t_L
load_slew3806 BUFx2_ASAP7_75t_SL
load_slew3810 BUFx2_ASAP7_75t_L
load_slew3812 BUFx3_ASAP7_75t_SL
load_slew3814 BUFx3_ASAP7_75t_L
load_slew3815 BUFx3_ASAP7_75t_L
load_slew3816 BUFx3_ASAP7_75t_L
load_slew3817 BUFx3_ASAP7_75t_L
load_slew3818 BUFx3_ASAP7_75t_SL
load_slew3819 BUFx3_ASAP7_75t_L
load_slew3820 BUFx2_ASAP7_75t_SL
load_slew3821 BUFx3_ASAP7_75t_SL
load_slew3823 BUFx3_ASAP7_75t_L
load_slew3825 BUFx2_ASAP7_75t_L
load_slew3827 BUFx2_ASAP7_75t_L
load_slew3828 BUFx3_ASAP7_75t_L
load_slew3831 BUFx3_ASAP7_75t_SL
load_slew3833 BUFx2_ASAP7_75t_L
wire3612 BUFx3_ASAP7_75t_L
wire3615 BUFx4f_ASAP7_75t_L
wire3626 BUFx4f_ASAP7_75t_L
wire3630 BUFx4f_ASAP7_75t_L
wire3631 BUFx2_ASAP7_75t_SL
wire3632 BUFx2_ASAP7_75t_L
wire3633 BUFx2_ASAP7_75t_SL
wire3634 BUFx2_ASAP7_75t_L
wire3635 BUFx4f_ASAP7_75t_L
wire3638 BUFx4f_ASAP7_75t_L
wire3639 BUFx4f_ASAP7_75t_L
wire3640 BUFx4f_ASAP7_75t_L
wire3641 BUFx4f_ASAP7_75t_L
wire3644 BUFx3_ASAP7_75t_L
wire3645 BUFx3_ASAP7_75t_SL
wire3649 BUFx6f_ASAP7_75t_L
wire3655 BUFx3_ASAP7_75t_L
wire3659 BUFx3_ASAP7_75t_L
wire3663 BUFx4f_ASAP7_75t_L
wire3667 BUFx4f_ASAP7_75t_L
wire3669 BUFx4f_ASAP7_75t_L
wire3673 BUFx6f_ASAP7_75t_L
wire3686 BUFx4f_ASAP7_75t_L
wire3688 BUFx4f_ASAP7_75t_L
wire3690 BUFx4f_ASAP7_75t_L
wire3691 BUFx4f_ASAP7_75t_L
wire3692 BUFx4f_ASAP7_75t_L
wire3696 BUFx4f_ASAP7_75t_L
wire3699 BUFx4f_ASAP7_75t_L
wire3700 BUFx4f_ASAP7_75t_L
wire3703 BUFx4f_ASAP7_75t_L
wire3706 BUFx4f_ASAP7_75t_L
wire3708 BUFx4f_ASAP7_75t_L
wire3710 BUFx4f_ASAP7_75t_L
wire3711 BUFx4f_ASAP7_75t_L
wire3715 BUFx4f_ASAP7_75t_L
wire3720 BUFx4f_ASAP7_75t_L
wire3722 BUFx4f_ASAP7_75t_L
wire3726 BUFx4f_ASAP7_75t_L
wire3728 BUFx4f_ASAP7_75t_L
wire3730 BUFx4f_ASAP7_75t_L
wire3732 BUFx4f_ASAP7_75t_L
wire3734 BUFx4f_ASAP7_75t_L
wire3735 BUFx4f_ASAP7_75t_L
wire3738 BUFx3_ASAP7_75t_L
wire3739 BUFx4f_ASAP7_75t_L
wire3740 BUFx4f_ASAP7_75t_L
wire3742 BUFx4f_ASAP7_75t_L
wire3744 BUFx6f_ASAP7_75t_L
wire3745 BUFx6f_ASAP7_75t_L
wire3749 BUFx3_ASAP7_75t_L
wire3754 BUFx4f_ASAP7_75t_L
wire3763 BUFx3_ASAP7_75t_L
wire3764 BUFx4f_ASAP7_75t_L
wire3767 BUFx4f_ASAP7_75t_L
wire3768 BUFx4f_ASAP7_75t_L
wire3770 BUFx4f_ASAP7_75t_L
wire3771 BUFx4f_ASAP7_75t_L
wire3773 BUFx4f_ASAP7_75t_L
wire3774 BUFx4f_ASAP7_75t_L
wire3776 BUFx4f_ASAP7_75t_L
wire3778 BUFx4f_ASAP7_75t_L
wire3779 BUFx4f_ASAP7_75t_L
wire3780 BUFx4f_ASAP7_75t_L
wire3785 BUFx4f_ASAP7_75t_L
wire3786 BUFx4f_ASAP7_75t_L
wire3789 BUFx4f_ASAP7_75t_L
wire3793 BUFx4f_ASAP7_75t_L
wire3796 BUFx4f_ASAP7_75t_L
wire3797 BUFx4f_ASAP7_75t_L
wire3801 BUFx4f_ASAP7_75t_L
wire3807 BUFx3_ASAP7_75t_L
wire3808 BUFx3_ASAP7_75t_L
wire3809 BUFx2_ASAP7_75t_L
wire3811 BUFx3_ASAP7_75t_L
wire3813 BUFx3_ASAP7_75t_L
wire3822 BUFx3_ASAP7_75t_L
wire3824 BUFx3_ASAP7_75t_L
wire3826 BUFx3_ASAP7_75t_L
wire3829 BUFx4f_ASAP7_75t_L
wire3830 BUFx4f_ASAP7_75t_L
wire3832 BUFx2_ASAP7_75t_L

## Resized (instance, from, to)
_25433_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_25481_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_25483_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_25551_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_25594_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_25670_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_27422_ BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
_27423_ BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
_27996_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_29203_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_29221_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_30350_ BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
_37206_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_37256_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_37265_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_37267_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_37284_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_37378_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_37382_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_37425_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_37597_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_37617_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_37704_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_38537_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_38546_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_38719_ BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
_39247_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_39279_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_39287_ BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R
_39291_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_39487_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_R
_39491_ BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
_41954_ OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL
_41955_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL
_41956_ OAI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_SL
_41957_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
_42022_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
_42137_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
_42138_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
_42139_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL
_42361_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
_42362_ XNOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_SL
_42363_ MAJx2_ASAP7_75t_L MAJx2_ASAP7_75t_SL
_42365_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
_42366_ XNOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_SL
_46252_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL
_46253_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL
hold2886 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
input14 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
load_slew3490 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
output190 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
output191 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
output194 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
output208 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
output211 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
output212 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
output213 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
output214 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
scan_out0_gate AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
scan_out1_gate AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
scan_out2_gate AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
scan_out3_gate AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL
scan_out_0_buffer BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
scan_out_1_buffer BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
scan_out_2_buffer BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
scan_out_3_buffer BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
wire1078 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
wire1079 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL
wire3467 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL

## Moved (instance, cell, from, to)
_25433_ BUFx3_ASAP7_75t_R (18.684 36.99 MX) (18.738 36.45 MX)
_25481_ BUFx3_ASAP7_75t_R (7.884 46.98 R0) (8.316 46.98 R0)
_25483_ BUFx3_ASAP7_75t_R (11.502 37.26 R0) (11.718 38.61 MX)
_25551_ BUFx3_ASAP7_75t_R (11.826 37.53 MX) (11.178 37.8 R0)
_27996_ INVx2_ASAP7_75t_R (9.234 94.23 MX) (9.234 93.96 R0)
_29203_ BUFx3_ASAP7_75t_R (74.898 44.55 MX) (74.844 44.55 MX)
_37206_ BUFx3_ASAP7_75t_R (83.376 31.32 R0) (83.322 31.32 R0)
_37265_ INVx2_ASAP7_75t_R (83.862 43.47 MX) (83.862 43.2 R0)
_37284_ BUFx3_ASAP7_75t_R (84.456 38.07 MX) (84.402 38.07 MX)
_37378_ BUFx3_ASAP7_75t_R (84.294 36.99 MX) (83.808 36.99 MX)
_37425_ BUFx4_ASAP7_75t_R (83.214 61.56 R0) (83.376 61.29 MX)
_37597_ BUFx3_ASAP7_75t_R (79.002 45.09 MX) (78.948 45.09 MX)
_37704_ BUFx3_ASAP7_75t_R (84.24 56.43 MX) (84.186 56.43 MX)
_38546_ BUFx3_ASAP7_75t_R (83.97 54.27 MX) (83.916 54.27 MX)
_39247_ BUFx3_ASAP7_75t_R (70.794 54.27 MX) (70.74 54.27 MX)
_39279_ BUFx4_ASAP7_75t_R (84.564 52.11 MX) (84.51 52.11 MX)
_39291_ BUFx4_ASAP7_75t_R (83.214 57.78 R0) (83.16 57.78 R0)
_39491_ BUFx4_ASAP7_75t_R (82.728 58.59 MX) (82.674 58.59 MX)
output190 BUFx4_ASAP7_75t_L (59.994 41.58 R0) (59.94 41.58 R0)
output194 BUFx4_ASAP7_75t_L (58.752 48.33 MX) (58.644 48.33 MX)
output211 BUFx4_ASAP7_75t_L (59.886 40.23 MX) (59.778 40.77 MX)

## Removed (instance, cell)
