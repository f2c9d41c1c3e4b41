# for sign-off runs made before the ECO stage has written its list (CI), which leave out the frozen check
[frozen]
except = []
