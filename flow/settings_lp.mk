# Flow settings of release 1.2 over the common ones, by stage
