# case  file  line  committed  regenerated  reason
ring plan.hex 21 00000012 00000013 REVISION reads 0x13 in release 1.3, and the ring run takes the value from the model
