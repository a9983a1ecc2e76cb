# Reference model of the DPD estimator
