name,figure,value
mse,excepted_endpoints,2196
mse,exceptions,41
mse,hold_slack_ns,0.011858
mse,max_delays_ns,1
mse,period_ns,1.111
mse,power_mw,47.78
mse,setup_slack_ns,0.0426
mse,timed_endpoints,43292
