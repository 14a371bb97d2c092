# Layout checks outside the sign-off
