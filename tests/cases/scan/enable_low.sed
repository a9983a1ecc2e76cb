# Hold one flop's scan enable low, so that it takes its functional input during shift
/^ SDFH[^ ]* \\u_capture\.u_front\.hist_data\[100\]\$_DFFE_PP_ /,/;/ s/\.SE\([^)]*\)/.SE(1'b0)/
